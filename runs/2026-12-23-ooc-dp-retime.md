# The lane's remaining dp_clk paths, out of context, 2026-12-23

On the routed image of b49a105 (seed 4, runs/2026-12-23-pnr-b49a105-seed4.md)
dp_clk reached 87.5 MHz of 93.75, with 53 failing endpoints, all in the
lanes or lane control. Out of context the lane reached 118 to 126 MHz
against 125, limited by the candidate store's coefficient read. After the
changes below the lane reaches 137.9, 130.1 and 135.0 MHz on dp_clk on
seeds 1 to 3, and no solver problem takes a cycle more.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046. "Before" is
4639ed7, "after" 5fb8fac, "mid" 8238593 (every change but the y_plus one).

## Placement

flow/ooc_lane.sh no longer places the lane. Its static placer left the RAM
overlap at 18.2 % on 4639ed7 (seeds 1 and 2, stopped after 10 minutes) and
at 24.2 % on 8238593 (stopped after 4 minutes), as runs/2026-12-23-ooc-lane-rx.md
found after the store's registered write port. Every figure here therefore
comes from the script's synthesis and nextpnr command with one option
added, `--pre-place`, whose script puts the lane's 33 DP16KD on the sites
nearest the middle of the die (63, 47) in name order along each row. The
pre-place script is kept as flow/ooc_lane_anchor.py, which flow/ooc_lane.sh
now passes (added after these runs; the script's content is the one they
used).

## Results

| Seed | dp_clk before | dp_clk mid | dp_clk after | sel_clk before / after | rx_clk before / after |
|---|---|---|---|---|---|
| 1 | 120.08 | 131.77 | 137.87 met | 112.75 / 111.01 | 232.56 / 230.63 |
| 2 | 119.67 | 130.72 | 130.12 met | 112.65 / 110.62 | 224.06 / 222.42 |
| 3 | 120.37 | 135.41 | 134.99 met | 108.86 / 108.96 | 234.08 / 222.92 |

MHz, `--freq 125` on every clock, so nextpnr exits with an error on sel_clk
in every run. sel_clk stays above its 100 MHz (the matrix store's read into
its output register, about 9 ns) and rx_clk above its 167 MHz. No hold
violation on any run. Lane synthesis: LUT4 5,942 before and 6,058 after,
flip-flops 5,810 and 5,851, 33 DP16KD and 22 MULT18X18D in both.

Before, every seed's worst dp_clk path was the candidate store read
(8.33 and 8.36 ns on seeds 1 and 2). After, it is the solver's op
generator (x or phase into ops_first or y_d, 7.25 to 7.69 ns).

## Paths and fixes

Slack at 125 MHz out of context, seeds 1 / 2 / 3, worst endpoint of the
register named.

| Routed path (seed 4 of b49a105) | Cause | Fix | Before | After |
|---|---|---|---|---|
| lane 1 candidate.0.0_DO CE, -0.762; decision_start and decision_layer CE, -0.516 | decision_start decoded phase and the group stream and enabled the candidate read register and the layer across the lane | decision_start is a register (bad9dcf); group_ready is a flop (903036d) | 1.25 / 1.95 / 1.10 | 2.74 / - / - |
| lane 2 stage_noise DI, -0.708 | FIFO LUT RAM read into the settings LUT RAM into the stage | lookup registered from the stage register, the solver samples noise a cycle after the header (903036d) | 1.16 / 1.43 / 1.76 | 5.46 / - / - |
| lane 2 y_last DI, -0.530 | y + 1 and x + 1 added before the last-op compares | y_plus and size - 2 in flops (338f9cf) | 2.17 / 2.43 / 1.76 | 2.11 / - / - |
| lane 3 channel memory DIA17, -0.266 | copy_bank_word's four-way select straight into the EBR | select registered, copy_done follows the last write (9a0ecb4) | 1.75 / 1.55 / 1.67 | 4.74 / - / - |
| close_cross CE, -0.145 | closed_ready was state == START && closed_valid | in_start flag (8238593) | not in the lane | not in the lane |
| lane 1 solver.count LSR, -0.104 | group_take from phase == RECEIVE | group_ready is a flop (903036d) | 1.39 / 1.04 / 1.96 | 3.18 / - / - |
| out of context only | candidate store read through the block select | ebr_sdp, reads a cycle earlier (50d2556) | -0.33 / -0.36 / -0.31 | 3.27 / - / - |

A dash is a figure not extracted from the after runs of seeds 2 and 3;
on the mid runs, whose paths are the same but for y_last, the same
endpoints lay at 1.85 to 5.28 ns.

## The candidate store read

The probe of this change (build_lane-dp, not committed) had stopped the
rebuild testbench once, at 2,077 us, on "address 7 read and written on the
same edge" in the channel store. We reproduced it: the probe put
tests/top/models/DP16KD.sv, which carries `timescale 1ps/1fs, in the
middle of the Verilator source list, so every later file, the bench among
them, ran its clocks in ps, while ram_sdp.sv, earlier in the list, compares
$time rounded to 1 ns. A read of half 0 address 7 some 40 cycles after its
write then looked like the same edge. The models now come after the bench,
and the bench passes (43 passed, 3,126 cycles at n = 48 as before).

Whether the earlier read can meet a buffer being written: the rebuild
reads only a buffer whose close lane control has taken, after the settings
snapshot's round trip through tx_clk, and the lane frees it only after its
last rebuild is done. candidate_store now checks in simulation that no read
and write of one buffer come within 4 dp_clk edges of each other in either
order. It stops the store's bench with --collide (reads during writes:
"buffer 0 written 1 dp_clk edges after a read") and passes every other run
here. In the short top-level run the closest read came 2,068 dp_clk edges
after a write of its buffer; that run has two slots, so no buffer was
written after being read.

## Cycles

| Bench | Before | After | Limit |
|---|---|---|---|
| solver unit testbench, K = 8 | 4,026 | 4,026 | 5,000 |
| solver unit testbench, K = 8, noise | 4,944 | 4,944 | 5,000 |
| solver smoke test, K = 8 / noise | 3,984 / 4,903 | 3,984 / 4,903 | |
| rebuild, n = 48 | 3,126 | 3,126 | |

Every one of the 51 solver unit runs, stall and reset runs included, and
every smoke problem counts the same cycles as on 4639ed7. The decision
record and chan_release move a cycle later inside a problem, and the long
run's worst latency moved from 927.159 to 927.198 us.

## Tests

| Test | Result |
|---|---|
| `make lint` | clean |
| `make unit` | rsqrt 3,208, rebuild 43, correlation 17, selector 43, solver 51 passed |
| `tests/unit/run.sh channel_rebuild --bad`, `zf_solver --bad` | 40/3 and 48/3, fail as they must |
| solver smoke | 24 passed, `--bad` fails |
| `make smoke` | all passed but candidate_handover, which the first y_plus check stopped (fixed in 5fb8fac; the bench then passed, 40 lane resets) |
| candidate_store | 1 passed; `--bad` and `--collide` fail |
| `make netlist-rebuild` | 43 passed; `--ebr-register` fails (2 passed, 41 failed) |
| `make top-short` | 430 passed, 0 failed (on 338f9cf) |
| `make long` | 1,689 passed, 0 failed, worst latency 927.198 us (on 338f9cf) |

338f9cf differs from 5fb8fac only in the simulation check's reset guard.

## Not done

`make latency`, `make mutants` and `make netlist-correlation` were not run
(the correlation engine, channel store and matrix store are unchanged, and
no planted-fault row's line moved). The whole image was not placed and
routed, so the routed paths above, close_cross among them, are not
measured again. The closest approach of a write after a read was not
measured on a run that reuses buffers.
