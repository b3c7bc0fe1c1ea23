# Out-of-context run of greedy_selector, 2026-12-21

The selector runs on sel_clk at 75 MHz, so its out-of-context target is
100 MHz. On commit c7fed40 it reaches 118.6 MHz on seed 1, and 119.5 and
117.3 MHz on seeds 2 and 3.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. Files:
rtl/mimo_pkg.sv, rtl/common/ram_sdp.sv, rtl/lane/rsqrt_unit.sv,
rtl/lane/greedy_selector_lane.sv, rtl/lane/greedy_selector.sv.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/lane/rsqrt_unit.sv \
          rtl/lane/greedy_selector_lane.sv rtl/lane/greedy_selector.sv --top greedy_selector; \
          synth_ecp5 -nowidelut -top greedy_selector -json build/selector/ooc/greedy_selector.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/selector/ooc/greedy_selector.json \
             --placer static --threads 1 --freq 100 --seed 1 --report build/selector/ooc/report_s1.json \
             --log build/selector/ooc/nextpnr_s1.log
```

Seeds 2 and 3 used the same command with `--seed 2` and `--seed 3`.
`flow/check_synth.py build/selector/ooc/stat.txt --multipliers 4` passes.

## Results

| Resource | Used |
|---|---|
| LUT4 (synthesis) | 3,638, plus 520 CCU2C and 136 DPR16X4 |
| TRELLIS_COMB (nextpnr) | 5,700 |
| TRELLIS_FF | 4,576 |
| DP16KD | 2 (factor rows, rsqrt seeds) |
| MULT18X18D | 4, no $mul cell left |

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 118.62 MHz | G word (conjugate and select) into the group FIFO, 8.43 ns |
| 2 | 119.53 MHz | lane slot boundary into the factor store read register, 8.37 ns |
| 3 | 117.30 MHz | table address into the group FIFO, 8.52 ns |

Routing is about three quarters of each worst path, for example seed 1:

```
Info:   clk-to-q  0.46  0.46 Source out_flight_TRELLIS_FF_DI.Q
Info:      setup  0.00  8.43 Source group_fifo.0.3$DPRAM_COMB3.WD
Info: 2.35 ns logic, 6.08 ns routing
```

## Cause and fixes

The first runs were made on uncommitted versions of the same files.

| Version | Worst path | Fmax | TRELLIS_COMB |
|---|---|---|---|
| first complete design | slot position, operation decode, 10-input operand select | 82.09 MHz | 6,127 |
| operation decode registered one cycle ahead, one-hot operand select, winner row as LUT RAM in each lane, 18-bit scaling window instead of a 32-bit shifter, cheaper 35-bit clamp | member lookup, min/max, row offset, address add | 97.25 MHz | 5,672 |
| read request registered before the address is formed (read latency 4) | lane result select, energy compare, list write | 95.25 MHz | 5,665 |
| collector takes the lane result into a register first | lane busy flags into the pass-end logic | 96.51 MHz | 5,671 |
| lane busy registered | pass start into the lane's slot logic | 112.26 MHz | 5,658 |
| lane start registered, member index looked up a cycle ahead (commit f4647a6) | lane boundary and decode | 127.71 MHz (seeds 2, 3: 126.79, 118.25) | 5,703 |
| eight-word group FIFO (commit ad892b9) | score key adder into the key compare | 120.69 MHz (seed 2: 127.29) | 5,687 |
| exponent folded into the registered key length (commit c7fed40) | see above | 118.62 MHz | 5,700 |

Each change kept the unit testbench and 1,200 random problems bit-exact
against the model. The registered busy flags and start added about seven
cycles per problem and the deeper FIFO took 16 off a full group. The last two
commits moved Fmax by less than the spread between seeds, which is about
10 MHz here, so the figures of the last rows are placement rather than logic.

The selector uses about 1.5 times the 3,800 LUTs that the plan estimated.
Each lane takes about 1,080 TRELLIS_COMB (808 LUT4, 137 CCU2C), the
collector, dispatcher, tables and output about 1,420, and rsqrt_unit about
330 (synthesis of the hierarchy at commit f4647a6). Two lanes would save
about 1,100 LUTs but would put n = 48, K = 8 near 3,400 cycles, above the
2,300 to 2,700 planned for it.

Not run: the selector inside the full design, and any check of hold times.

## Shorter delay pipelines, 2026-12-22

Four pipelines of the selector carried more than they needed to, and each
was cut down without changing a port, a cycle or an output:

* The dispatcher carried each candidate's energy, priority and exponent
  (52 bits with the index) through the four cycles of the matrix read. It
  now carries the 6-bit index and reads the tables when R_iw returns. The
  energy cannot have changed in between, because the collector writes a
  candidate's energy only after that candidate's own result.
* Each lane delayed C's index, energy and exponent by three stages to meet
  its score product. It now takes them once, in the cycle after the low
  score operation. No slot boundary falls there, and the loader changes C
  at most every other cycle, so the captured values are the scored ones.
* Each lane held r_w[j] in a 36-bit register. It now holds the 3-bit column
  and reads its row copy, which is written only between passes.
* The slot shape (mac_length, stage_base, full_last) and the saturation mask
  were registered in each lane at its start. They are now registered once in
  the selector from pass_member and pass_shift and fed to all three lanes.

By their nominal widths these remove 184, 216, 99 and 108 flip-flops, 607
in all. Synthesis shows 596 fewer, and the difference was not broken down
(some bits of the shape and mask are constant and were never flip-flops).

The commands above were run into build/selector/before/ on commit b8fc97d
and into build/selector/after/ on commit 13ce495. The before figures differ
from those of c7fed40 at the top of this record, because the factor store
lost its read-during-write bypass in between (commit 4c2b15d).

| Figure | Before | After |
|---|---|---|
| LUT4 | 3,558 | 3,583 |
| CCU2C | 520 | 514 |
| TRELLIS_DPR16X4 | 136 | 136 |
| TRELLIS_FF | 4,493 | 3,897 |
| packed TRELLIS_COMB | 5,620 | 5,625 |
| Fmax, seed 1 | 121.88 MHz | 121.29 MHz |
| Fmax, seed 2 | 122.47 MHz | 123.95 MHz |
| Fmax, seed 3 | 119.65 MHz | 124.75 MHz |

The worst paths after the change are the ones seen before: a lane's take
into the factor store read address on seed 1 (8.24 ns), the G word into the
group FIFO on seed 2 (8.07 ns), and on seed 3 the loader's index compare
through the state logic into a dispatcher enable (8.02 ns). None runs
through the new table read. Seed 1:

```
Info:   clk-to-q  0.46  0.46 Source job_pop_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.19  8.24 Source factor_store.unchecked.memory.0.0.ADB5
Info: 2.11 ns logic, 6.14 ns routing
```

The Fmax changes are within the spread between seeds and are placement,
not logic.

| Run | Result |
|---|---|
| `tests/unit/run.sh greedy_selector` | 43 passed, 0 failed, log identical to the run before the change apart from wall time |
| the same with `--drops=100` | 243 passed, 0 failed, cycle counts identical |
| the same, tables read one stage early (`flight_index[LAST - 1]`, copy in the build folder) | 2 passed, 44 failed |
| the same, C captured a cycle late (`tag[1][SCORE_LOW]`, copy in the build folder) | 4 passed, 42 failed |
| `tests/unit/greedy_selector_smoke/run.sh` | 21 passed, 0 failed |
| `tests/unit/shared_selector_smoke/run.sh` | 14 passed, 0 failed, output identical to the run before the change |
| `tests/top/run.sh short` | 356 passed, 0 failed |
| `make lint` | no warning |
| `flow/check_synth.py` on both stat files | passes |

Both planted faults were caught. A capture one cycle late can only differ
where the loader offers a score every other cycle, so the second fault shows
that the testbench reaches that case. Not run: the selector inside the full image's
placement, a slice count of the placed unit, and any check of hold times.
