# Group handshake in flip-flops, 2026-12-22

The worst sel_clk path of the first routed image (runs/2026-12-22-pnr-routed.md,
17.05 ns against 13.33 ns) ran from selector 0's out_flight register to a
group FIFO's fill compare at x = 91 to 94, back into the selector's
out_gram_issue and group_push logic, and out again to the FIFO's write
side. Two things made it. The FIFO's wr_ready was combinational and fed the
selector's pop, and the pop fed the FIFO's write enable, so one cycle held
two crossings between the selector's half and the lane strips. And the four
lanes' group FIFOs synchronize the same two resets on the same clocks, so
synthesis merged their synchronizers into lane 3's. In the netlist of
2c05ad7 only `lanes.lanes[3].lane_unit.group_fifo` has cells named after
reset synchronizers, and on the write side 8 LUT4 and 2 CCU2C carry that
name, so the floorplan places them with lane 3 whichever lane they serve.
Selector 0 serves lanes 0 and 2, yet its group_pop and group_push nets
reach cells named after lane 3, and a CCU2C and a LUT4 named after lane 3
drive back into it.

## Change

* The lane's FIFO registers its room (dc_fifo with WRITE_SLACK = 5) and
  lane_array registers it again beside the selector, where it is the
  selector's group_ready. shared_selector and greedy_selector are unchanged
  and still see a valid/ready sink.
* A word taken on that flag goes through a register in lane_array and an
  input register in the lane, and is written without a handshake.
* The room is measured four cycles before the word it lets out is written,
  and four earlier words can be on their way, so the flag needs five free
  words. The FIFO still fills to 64.
* Each dc_fifo copies the other side's synchronized reset into a kept
  flip-flop of its own (`(* keep *)` on the always_ff, which read_slang
  passes to the cell; on a declared wire, as in sync_bits, it does not stop
  the merge). The flush starts and ends one cycle later.

Every group word reaches its FIFO two sel_clk cycles (26.7 ns) later. The
selector's cycles and the unit limits (3,700 at n = 48, the formula of
doc/selector.rst) do not move, because the unit testbench counts to the take
and the selector is held only once a FIFO counts 60 words.

## Synthesis

`make synth` (Yosys 0.69) of this change against the netlist of 2c05ad7:

| Figure | Before | After |
|---|---|---|
| LUT4 | 40,125 | 40,167 |
| CCU2C | 6,814 | 6,814 |
| TRELLIS_FF | 40,848 | 41,022 |
| DP16KD, MULT18X18D | 173, 96 | 173, 96 |

The 174 extra flip-flops are the two output stages (41 each), the lanes'
input registers (the data and last bits of lanes s and s + 2 are merged, as
they register the same word) and the kept reset copies.

A script in the build folder, not committed, walked the netlists and
counted the nets that join a cell that flow/floorplan.py puts in a
selector's region to one it puts in a lane strip, by the type of the
driving cell. Lanes 1 and 3 are in the other half from selector 0, and
lanes 0 and 2 from selector 1.

| Nets between a selector and a lane | Before | Registers only | Final |
|---|---|---|---|
| other half, driven by LUT4 or CCU2C | 4 | 0 | 0 |
| other half, driven by a flip-flop | 6 | 1 | 1 |
| own half, driven by LUT4 or CCU2C | 52 | 51 | 36 |

The one flip-flop net left across the die is the merged reset synchronizer
of the four FIFOs feeding their kept copies. Most own-half nets are the
matrix stores' problem handshake and read strobes, which this change does
not touch.

In the first version ("registers only") the room registers had lost their
names in synthesis and were named after the lanes' FIFO nets
(`lanes.lanes[i].lane_unit.group_fifo.wr_ready_TRELLIS_FF_DI`), with 8 LUT4
and 7 CCU2C of the selector's logic behind each one, so the floorplan would
have put them in the lane strips. A `(* keep *)` on the stage's variables in
lane_array keeps the names (`lanes.selectors[s].group_room_TRELLIS_FF_Q`),
which a small test design showed first. The output valid registers are
still named after the lanes' input ports
(`lanes.lanes[i].lane_unit.group_valid_TRELLIS_FF_Q`), so they land in the
lane strips of the selector's own half, one LUT away from the selector.

## Tests

| Run | Result | Note |
|---|---|---|
| `make lint` | clean | |
| `tests/unit/run.sh greedy_selector` | 43 passed, 0 failed | |
| `tests/unit/run.sh greedy_selector --drops=100` | 243 passed, 0 failed | |
| `tests/unit/greedy_selector_smoke/run.sh` | 21 passed, 0 failed | |
| `tests/unit/shared_selector_smoke/run.sh` | 14 passed, 0 failed | case 6: 316 and 297 stalled cycles with the other ready toggling, 3,616 and 3,559 with the other lane waiting |
| `tests/top/run.sh short` | 356 passed, 0 failed | also 356 passed before the kept reset copies |
| `tests/top/run.sh long` | 1,689 passed, 0 failed | 1,689 passed on 2c05ad7 |

The selector testbenches exercise greedy_selector and shared_selector,
which did not change, and were run before the kept reset copies. The short
and long runs include the kept reset copies, and the long run was made
before the keep attributes in lane_array, which change names only. `make lint`
and the short run passed on the final RTL.

A scratch testbench in the build folder drove a 64-word dc_fifo with
WRITE_SLACK = 5 through the same two registers on the ready and two on the
data, with the read side stalled in 90 % of dp_clk cycles. It passed 3,028
words in order. With WRITE_SLACK = 4 the check in dc_fifo stopped it with
"dc_fifo written while full".

The long run's latency, last request byte to last weight word on both
links, moved by 16 to 32 ns per slot, the two sel_clk cycles of the stage
seen through dp_clk:

```
slot   2c05ad7 (us)   now (us)   change (ns)
  10        927.095    927.127        +32
  11        901.472    901.496        +24
  13        900.143    900.167        +24
  17        905.755    905.771        +16
  28        899.583    899.615        +32
  29        905.847    905.879        +32
worst latency 927.095 us before, 927.127 us now, over 20 slots
```

## Out of context

greedy_selector alone at 100 MHz, with the commands of
runs/2026-12-21-ooc-greedy_selector.md. Its files did not change, so the
netlist before and after is the same, and it gives the figures of that
record.

| Seed | Fmax |
|---|---|
| 1 | 121.29 MHz |
| 2 | 123.95 MHz |
| 3 | 124.75 MHz |

## Not run

No place and route of the whole image was made, so the new sel_clk figure is
not known. `make pack`, `make test`, and `tests/top/run.sh resets`,
`settings`, `reference` and `load` were not run. The scratch FIFO bench and
the netlist script stay in the build folder. No test fills a lane's group
FIFO inside the top level, so the slack of five words is covered only by
the scratch bench. sync_bits still lets identical synchronizers merge
elsewhere in the image (its `(* keep *)` sits on the wire, which does not
stop the merge), and the netlist shows other logic of one lane named after
another lane's nets.
