# Full image after the unit retiming, commit 682f9db, 2026-12-23

`make pnr-seeds` on 682f9db, the first commit with all of this session's
retiming merged: the flash updater and the registered peripheral bus, the
candidate store's registered write strobes, the lane's dp_clk work (solver
templates and output register, local dp_reset copies), the framer, slot
timing, reference monitor and sequencer retiming, the request parser's
registered word decode, the selector's FIFO register, the framer's local
reset copies and the dp/sel reset group. The fallback table was still the
bridge's two flip-flop tables and the sequencer's one-cycle copy.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, static placer, router2,
three threads per seed, the floorplan of flow/pnr.sh. Synthesis 60,791
TRELLIS_COMB of 83,640, 45,099 flip-flops, 1,018 TRELLIS_RAMW, 182 DP16KD,
96 MULT18X18D.

## Result

Seed 3 routed (router2 converged at iteration 79). Seeds 1, 2 and 4 did not
converge and were stopped: their overuse fell to 144, 4 and 670 wires
(iterations 57, 111 and 27) and then rose to 2,732, 9,536 and 3,374 wires at
iterations 102, 238 and 50.

| Clock | d09841b seed 3 | 682f9db seed 3 | Target |
|---|---|---|---|
| dp_clk | 82.07 | 86.40 | 93.75 |
| sel_clk | 81.71 | 81.91 | 75 |
| rgmii_rxc | 130.92 | 130.11 | 125 |
| tx_clk | 76.63 | 85.62 | 125 |
| tim_clk | 106.52 | 115.29 | 125 |
| sclk_left | 88.58 | 114.86 | 125 |
| sclk_right | 97.87 | 148.15 | 125 |

No hold violation. The crossing check found 799 crossing nets, 0 problems.
flow/timing_paths.py (paths.txt) gives the failing endpoints per clock:

```
== $glbnet$dp_clk: period 10.666 ns, worst slack -0.908 ns (report -0.908 ns)
   67 failing endpoints of 61089
== $glbnet$sclk_left: period 8.000 ns, worst slack -0.706 ns (report -0.706 ns)
   17 failing endpoints of 3523
== $glbnet$tim_clk$TRELLIS_IO_IN: period 8.000 ns, worst slack -0.674 ns (report -0.674 ns)
   3 failing endpoints of 2145
== $glbnet$tx_clk: period 8.000 ns, worst slack -3.680 ns (report -3.680 ns)
   1938 failing endpoints of 23052
     162  -3.680  ethernet.bridge.fallback  (LSR from accept_cross.acknowledge_sync.reset_TRELLIS_FF_Q)
     401  -3.680  ethernet.fallback_weights  (LSR from accept_cross.acknowledge_sync.reset_TRELLIS_FF_Q)
     421  -3.555  sequencer.fallback_weights  (LSR from accept_cross.acknowledge_sync.reset_TRELLIS_FF_Q)
```

## Cause

Against d09841b, 143 failing dp_clk endpoints became 67, tx_clk lost its
flash updater and peripheral paths, and sclk_right now meets. tx_clk is now
limited by the tx_reset net: one flop (named after one of its loads) drives
the reset of the bridge's two fallback tables and the sequencer's copy,
about 1,000 of its 1,938 failing endpoints. The remaining dp_clk endpoints
are in the rebuild's compaction enable, the solver's y_d enable and the
candidate store's read address. sclk_left is limited by sclk_left_reset into
the command crossing's data register, and tim_clk by the tick crossing's
request into tick_ready.

Routing converged on one seed of four, against three of four on d09841b,
with 2,200 more flip-flops. The congestion map of an earlier netlist of
this session (seed 4, iteration 35) put a third of the overuse under the
RGMII pins, where the bridge's fallback table nets carry the most. The next
run takes the fallback table out of flip-flops (the LUT RAM table with the
word-by-word copy) and the copy's reset off the tx_reset net.

![placement of seed 3](2026-12-23-pnr-seeds-682f9db.png)
