# Registered weight merge in lane control, 2026-12-22

The first routed image (runs/2026-12-22-pnr-routed.md) missed dp_clk at
49.83 MHz. Its worst path, 20.07 ns with 17.74 ns of routing, left the
solver weight queues of lanes 2, 3 and 1 (`queue_read`), went through lane
control's combinational round robin (`weight_any`, `weight_pick`) into
`lane_weight_ready` and lane 0's setting-tag mux, and ended in the slot
bookkeeping. A lane's weight_ready was formed from all four lanes' valids in
the same cycle, and the lanes are placed in strips across the die width, so
the path crossed the die more than once.

We put a two-entry register slice per lane at lane control's input. A lane
now sees a weight_ready that comes straight from a flip-flop, and the round
robin picks among the slices' head registers inside lane control, in the
same turn order as before. The weight count of each slot is taken from the
registered framer write (`weight_wr_en`, `weight_wr_buffer`) instead of the
pick. A word accepted from a lane in cycle n now reaches the framer port in
cycle n + 2 instead of n + 1, and the slot's word count sees it one cycle
later again, so the slot-done report can move by two dp_clk cycles
(21.3 ns). The formats, the framer writes and the done rule (28 records and
7,168 words per tag) are unchanged.

The decision merge has a different shape. A lane's decision_ready is the
decision FIFO's write ready gated by lane control's lock registers, and no
lane's valid enters it, so it was left as it was.

## Out-of-context runs

lane_control alone, commit 2c05ad7 (before) and the change (after):

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/lane/lane_control.sv --top lane_control; \
          synth_ecp5 -nowidelut -top lane_control -json build/wpath/after/lane_control.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/wpath/after/lane_control.json \
             --placer static --freq 125 --seed 1 --threads 1 --report build/wpath/after/report_s1.json \
             --log build/wpath/after/np1.log -q
```

| | Before | After |
|---|---|---|
| LUT4 (synthesis) | 456, plus 34 CCU2C | 659, plus 34 CCU2C |
| TRELLIS_COMB (nextpnr) | 550 | 753 |
| TRELLIS_FF | 402 | 782 |
| Seed 1 | 163.83 MHz | 148.30 MHz |
| Seed 2 | 157.04 MHz | 149.45 MHz |
| Seed 3 | 158.70 MHz | 148.10 MHz |

The slices take 368 data and 12 control flip-flops. After the change the
worst path on every seed stays inside lane control, from a slice's head
valid through the pick into the clock enables of the 46 head flip-flops of
another slice:

```
Info:   clk-to-q  0.46  0.46 Source weight_any_LUT4_Z_D_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.74 Source weight_head[1]_TRELLIS_FF_Q_43.CE
Info: 1.71 ns logic, 5.03 ns routing
```

Before, it ran from the weight tag through the pick into `weight_wr_addr`
(6.10 ns on seed 1). An out-of-context run leaves lane control's ports
unplaced and cannot show the cross-lane wire, which was the cause, so these
figures give the cost of the slices, not the gain.

## Simulation

The before runs used an export of commit 2c05ad7 in a scratch folder,
the after runs the change, both with the same commands.

| Run | Before (2c05ad7) | After |
|---|---|---|
| `make lint` | not run | clean |
| `tests/top/run.sh short` | 356 passed, 0 failed | 356 passed, 0 failed |
| short, worst latency over 2 slots | 285.445 us | 284.725 us |
| `tests/top/run.sh long` | 1,689 passed, 0 failed | 1,689 passed, 0 failed |
| long, worst latency over 20 slots | 927.095 us | 927.119 us |

In the long run every slot's last weight word left the links 16 or 24 ns
later than before (one or two sclk cycles), which is the two dp_clk cycles
of the slice and the count. In the short run both slots finished earlier
(0.264 and 0.720 us). We take this to be the slices' extra two words per
lane letting the solvers drain their queues sooner when the lanes contend,
but the cause was not traced in the waveforms.

To see that the testbench reaches the second slice entry, the short run
was repeated once with the head loaded from the lane input even when the
spare entry was full. It failed as it should:

```
FAIL link 0 slot 10: flags 0 length 7168, 36 of 7168 words differ, first at 4104 (0000, expected 02e7)
top_short: 355 passed, 1 failed
```

No unit testbench instantiates lane_control, so there was no unit test to
run. The whole image was not placed and routed again with the change, so
its effect on dp_clk in the routed image is not known yet.
