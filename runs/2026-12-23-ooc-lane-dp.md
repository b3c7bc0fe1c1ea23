# Out-of-context runs of one lane on dp_clk, 2026-12-23

The full image misses dp_clk (best 82.1 MHz on d09841b,
runs/2026-12-23-pnr-seeds.md), and the lane alone did not have a third of
margin even out of context. On the RTL of 4c90748 it reached 111.1 to 119.3
MHz on dp_clk on seeds 1 to 3 against 125 MHz. Its worst paths were the
solver's term decode, the lane's decision tag and, behind them, a chain of
paths that each ran through two units or through a deep decode in one
cycle. After the changes below no path of the solver, the rebuild, the
stores, the engine or the lane's own logic misses 125 MHz on any seed.
What is left on seeds 1 and 2 is the candidate store's coefficient read,
which this work does not change. On c51d4fd the lane reaches 118.0, 123.2
and 125.6 MHz on seeds 1 to 3, and the store's read is the worst path on
seeds 1 and 2 (8.48 and 8.11 ns). With that read taken through the EBR's
own output register, tried as a probe and not committed, the lane meets
125 MHz on all three seeds (134.4, 128.3 and 125.3 MHz).

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. "Before" is 4c90748,
"after" is c51d4fd, the last change to the RTL's logic (the
later commits of this branch change documents, the planted-fault table and
one comment).

## Command

```
flow/ooc_lane.sh NAME 1 2 3
```

The script synthesizes the lane (LANE = 0) with

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/lane/zf_pkg.sv rtl/common/*.sv rtl/lane/*.sv \
            -v <ecp5 cells_bb.v> -v <ecp5 cells_sim.v> --allow-lib-module-redef --top lane; \
          synth_ecp5 -nowidelut -top lane -json lane.json"
```

and runs each seed, two at a time, as

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json lane.json \
             --placer static --threads 1 --freq 125 --seed N --report report.json \
             --detailed-timing-report --log nextpnr.log
```

followed by flow/run_summary.py, which fails the seed on a missed clock, a
hold violation or a missing report section. `--freq 125` puts all three of
the lane's clocks at 125 MHz. That is a third above dp_clk, more than
sel_clk needs (100 MHz, a third above 75) and less than rx_clk's 167 MHz,
so for those two the table gives the figures that nextpnr reached. The
script failed on 4c90748 as it should (dp_clk missed on all three seeds).
Out of context the lane's ports have no timing, so the paths from and to
lane control (the weight and decision streams, the slot start) and the
reset net do not show here; they were taken from the routed image.

## Results

| Seed | dp_clk before | dp_clk after | sel_clk before / after | rx_clk before / after |
|---|---|---|---|---|
| 1 | 115.98 | 117.95 | 132.28 / 133.89 | 253.42 / 225.38 |
| 2 | 111.14 | 123.23 | 129.50 / 119.39 | 272.03 / 242.95 |
| 3 | 119.27 | 125.57 met | 136.33 / 136.04 | 227.53 / 265.04 |

MHz, constraint 125 MHz on every clock. sel_clk and rx_clk stay above
their targets of 100 and 167 MHz on every seed of every run here (sel_clk
119.4 MHz at the lowest, rx_clk 197.4 MHz).

Hold: no violation reported on any seed of any run in this record.

Synthesis of the lane, before and after: LUT4 5,930 and 5,943, CCU2C
1,108 and 1,117, flip-flops 5,440 and 5,709, DPR16X4 213 and 214, 33
DP16KD and 22 MULT18X18D in both. Most of the added flip-flops hold the
solver's term templates in its op queue and term stage. The whole image
(`make synth pack floorplan-check` on 1a8d75b) has 39,788 LUT4 and 44,017
flip-flops, 96 MULT18X18D and 182 DP16KD, packs into 61,867 of 83,640 LUT
places, and passes the floorplan's count and region checks.

## Paths and fixes

Each row is one run of flow/ooc_lane.sh on the RTL as it stood, with the
worst dp_clk path of each seed that the next change removed.

| Run | Seeds 1 / 2 / 3 (MHz) | Worst dp_clk paths | Fix |
|---|---|---|---|
| before (4c90748) | 116.0 / 111.1 / 119.3 | seeds 1, 2: op_phase through eight LUTs into the issued term (8.62, 9.00 ns); seed 3: the solver's decision word through the tag lookup into the lane's skid register (8.38 ns) | term template, tag register |
| term (05212e6 and the tag) | 124.5 / 123.2 / 126.9 | seed 1: op_expand through hold and pop into op_shift (8.03 ns) | registered weight output and full test |
| regs (21e47a6) | 125.0 / 123.1 / 114.4 | seed 1: limit40 through the size compare into over16_real (8.00 ns); seed 3: the lane's rebuilt count through slot_ready into the issue registers (8.74 ns) | split saturation flags, registered slot_ready |
| flags (4d6a58d) | 123.1 / 123.4 / 128.4 | seed 2: phase through the template decode into the op queue (8.10 ns); seed 3: pop into op_shift (7.79 ns) | one-hot generator kind, shift per queue entry |
| kind (41c9f61) | 123.0 / 121.1 / 120.2 | seed 1: matrix store state through half_free, the engine's take and the channel store's read pointer (8.13 ns); seed 2: a queue entry through the shift's adders (8.26 ns); seed 3: decision_layer into gain_mantissa's enable (8.32 ns) | registered half_free and read_valid, late shift, registered record layer |
| chain (18c5f2b with the store changes of c51d4fd) | 119.5 / 120.3 / 126.3 | all three: the candidate store's coefficient read (8.37, 8.32, 7.92 ns) | none here |
| after (c51d4fd) | 118.0 / 123.2 / 125.6 | seeds 1, 2: the candidate store's read (8.48, 8.11 ns); seed 3: the matrix store's half_free register through the engine's take into its registers' enable (7.96 ns) | |

The seeds move by a few MHz from run to run with the placement, so a row's
figures also reflect paths other than the ones named. Seed 2 of "term" and
"regs" and seed 1 of "flags" already ended at the candidate store.

The changes, in the order of the commits:

- The solver's term was decoded from op_phase, the slot index and the op's
  indices at every slot, eight LUTs into the issued term. Each op now
  carries a term template made by the generator: a start, a stride and a
  jump address for each operand, the slot of the jump, and the modes
  before and after it. The term stage steps its own address registers and
  slot flags. A simulation copy of the old decode matched every valid term
  of the unit testbench and the smoke test before it was removed.
- The lane's link buffer tag is one register looked up from the solver's
  problem register, which holds through the whole problem.
- The solver's weight words leave through an output register, a pop frees
  its room a cycle later, the queue's full test is a flip-flop, and the
  finish test reads a registered outputs-idle flag. In the routed image the
  queue's read pointer ran through weight_valid into the phase logic
  (12.18 ns on seed 3 of d09841b).
- The rebuild, the engine and the solver take their own registered copy of
  dp_reset, kept through synthesis (dp_reset into lane 0's rebuild was
  12.28 ns on seed 1 of d09841b).
- The datapath's size compare and bit tests are registered apart, and its
  floor shift is split over two cycles at the step of 4, where the routed
  image's 13.55 ns path (seed 4 of d09841b) ran from the sum into the
  shifter. Neither adds a cycle: the split rides the existing stages.
- slot_ready is a register.
- The generator's outputs come from a one-hot kind registered from current,
  and the op's final shift is formed in the cycle after each term from the
  registered op and joins the term at the datapath's input.
- The decision record's layer and its tests against K step with the word.
- The matrix store's half_free is a register, a cycle old, and the engine
  passes over the half that it reports done; the channel store's read_valid
  is a register formed from the next state.

## The candidate store

The coefficient memories of candidate_store are two ram_sdp of 3,072 x 32,
six EBRs each. Yosys maps them without the EBR's output register, so the
read leaves the block 5.05 ns after the clock and then passes the depth
select (two LUTs) into the fabric output register: 7.9 to 8.4 ns. As a
timing probe only, the two memories were switched to ebr_sdp, which uses the
block's output register and a registered select and reads in three cycles,
and the rebuild's info and row reads were moved one cycle earlier so that
the data arrive in the same cycles as before (phases 55 and 59 to 62
instead of 56 and 60 to 63). That tree is c51d4fd with those two files
changed; it was not committed, because candidate_store.sv is changed
elsewhere at the same time and the two changes must land together. The
store's part is one line per parity (ebr_sdp in place of ram_sdp with
OUTPUT_REGISTER), and the rebuild's part moves PHASE_INFO and PHASE_ROWS
one cycle down, takes the info word at PHASE_INFO + 3 and delays the row
strobe by three cycles instead of two.

| Seed | dp_clk | sel_clk | rx_clk | Worst dp_clk path |
|---|---|---|---|---|
| 1 | 134.39 | 135.57 | 263.64 | the weight queue's count through the hold and issue into the reserve adder (7.44 ns) |
| 2 | 128.30 | 134.77 | 245.28 | pop and advance into slot_until_jump (7.79 ns) |
| 3 | 125.34 | 131.16 | 218.53 | has_ops through take and phase_d into the generator's enables (7.98 ns) |

On that tree the rebuild's smoke test passed (17 checks) and its unit
testbench matched all 43 problems, but the testbench's collision check
stopped the run once, at 2,077 us, on a read and a write of channel store
address 7 in the same cycle. That was not traced.

## Cycles

| Unit | Bench | Before | After | Limit |
|---|---|---|---|---|
| solver | unit testbench, K = 8 | 4,025 | 4,026 | 5,000 |
| solver | unit testbench, K = 8, noise load | 4,943 | 4,944 | 5,000 |
| solver | smoke test +nostall, K = 8 | 3,983 (3,985 on the old bench) | 3,984 | |
| solver | smoke test +nostall, K = 8, noise load | 4,901 (4,903) | 4,902 | |
| rebuild | unit testbench, n = 48 | 3,126 | 3,126 | |
| correlation engine | unit testbench, n = 48 | 9,419 | 9,419 | |

The added cycle is the weight output register. The solver's smoke test
now drives its words at the falling edge: at the rising edge its header
raced the solver's flops once their reset came from a flop, and problem 0
failed. On 4c90748 the falling-edge bench counts two cycles fewer than the
old one, which is the "before" column. The stall runs of the unit testbench
move by up to 14 cycles either way with the output register, and have no
limit.

## Tests

On the RTL of c51d4fd:

| Test | Result |
|---|---|
| `make lint` | clean |
| `make unit` | rsqrt 3,208, rebuild 43, correlation 17, selector 43, solver 51 passed, none failed; selector cycles unchanged |
| `tests/unit/run.sh zf_solver --bad` | 48 passed, 3 failed, as it must |
| tests/unit/zf_solver_smoke/run.sh | 24 passed; with `--bad` 1 failed, as it must |
| tests/unit/channel_rebuild_smoke/run.sh | 17 passed |
| `make smoke` | every smoke test passed (none of them builds a lane unit) |
| `make netlist-correlation netlist-rebuild` | 17 and 43 passed |
| `make top-short` | 430 passed, 0 failed |
| `make synth pack floorplan-check` | passed, figures above |
| `make mutants` | 17 of 17 drawn rows caught (row 22 among them), rows 5, 14 and 16 equivalent, rows 4 and 6 retired |
| `make long` | 1,689 passed, 0 failed, worst latency 927.159 us |
| `make latency` | 1,539 and 1,539 passed, 0 failed; worst latency 1,405.4 us, every slot at least 1.99 us under the model's figure |

Each RTL commit was tested on its own with lint and the unit testbenches
and smoke tests of the units it changed, and `make top-short` ran after
the lane's tag, weight and reset changes, after slot_ready and after the
store changes.

## Not done

The full image was not placed and routed with these changes, so the
routed paths between lane control and the lanes were not measured again.
Seeds other than 1 to 3 were not run. The lane was run without the
floorplan's strip, so the figures are those of a compact placement. The collision that the probe tree's rebuild testbench
reported was not traced.
