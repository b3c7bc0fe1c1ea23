# Sharing the selectors between the carriers, 2026-12-21

The first full synthesis packed into 73,620 of the 83,640 LUT places (88 %),
and neither placer made a routable placement from it
(runs/2026-12-21-pnr-attempts.md). The selector and the solver were the
largest units, and each is idle most of a correlation period, so we tried
sharing them.

## Two versions of the change

A first version shared one selector, one group FIFO and one solver between
the two lanes of a carrier. It synthesized to 33,065 LUT4 and packed into
51,918 LUT places (62 %), but its review (doc/design_review.rst, "Review of
the shared back-end") showed that a solve under a noise load (4,903 cycles
at K = 8) cannot keep pace with two lanes' correlations: two slots at
48 + 0 candidates sent back to back leave the second 1,514.8 us after its
last byte. Its short top-level run also failed 4 of 356 checks, because a
slot of small problems kept the shared solver busy for 311 us, longer than
the two 100 us test slots before its target, so slot 11's frame was dropped
as late. We dropped that version.

The version that landed shares only the selector, between lanes s and
s + 2, which hold the same subbands of the two carriers (shared_selector).
Each lane keeps its own group FIFO and solver. Its review ("Review of the
shared selector") asked for a cycle limit that depends on n, for unit times
in the schedule model at or above the measured ones, and pointed at a
selector stall behind a full group FIFO. The first two are in; the third is
in the model, and we kept the 64-word FIFOs because the figures stay
inside the bound (below).

## Synthesis

yosys 0.69, `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 7` packing.

| | One selector per lane | Shared selector and solver (dropped) | Shared selector |
|---|---|---|---|
| LUT4 | 46,971 | 33,065 | 40,047 |
| CCU2C | 7,862 | 5,975 | 6,815 |
| TRELLIS_DPR16X4 | 1,220 | 722 | 948 |
| TRELLIS_FF | 60,516 | 46,897 | 51,537 |
| DP16KD | 177 | 167 | 173 |
| MULT18X18D | 104 | 88 | 96 |
| TRELLIS_COMB after packing | 73,620 (88 %) | 51,918 (62 %) | 62,576 (74 %) |

## Latency model

model/schedule.py, worst over every ordered pair of two slots from 48 + 48,
48 + 24, 48 + 8, 48 + 0, 24 + 0, 8 + 8 and 8 + 0 candidates, loaded and
not, the second slot sent right behind the first:

| Sharing | Worst latency | Case |
|---|---|---|
| one selector and solver per lane | 1,409.6 us | 48 + 48 then 48 + 0, loaded |
| selector shared between carriers | 1,409.6 us | the same |
| selector and solver shared per carrier | 1,672.0 us | 48 + 48 then 8 + 0, loaded |
| selector shared, units at their testbench limits (3,700 and 5,000) | 1,431.8 us | 48 + 24 then 48 + 0 |

## Tests on the shared selector

The RTL of b38b58d (rtl/ has not changed since), Verilator 5.046.

| Run | Result | Note |
|---|---|---|
| `tests/unit/run.sh greedy_selector` | 43 passed, 0 failed | limit 3,700 cycles at n = 48, scaled with n; with `-GCYCLE_LIMIT=2400` 40 passed, 3 failed |
| `tests/unit/run.sh zf_solver` | 51 passed, 0 failed | limit 5,000 cycles |
| `tests/unit/shared_selector_smoke/run.sh` | 14 passed, 0 failed | `--bad`: 10 passed, 4 failed |
| `tests/top/run.sh short` | 356 passed, 0 failed | |
| `tests/top/run.sh settings` | 409 passed, 0 failed | |
| `tests/top/run.sh resets` | 596 passed, 0 failed | |
| `tests/top/run.sh reference` | 2,298 passed, 0 failed | |
| `tests/top/run.sh long` | 1,689 passed, 0 failed | 20 slots at 48 + 48, no noise load |
| `pytest tests/model/test_schedule.py` | 6 passed | a model with its selector formula lowered by 20 cycles fails the check against the measured rows |

The long run's latency, last request byte to last weight word on both links:

```
slot   last request (us)   last weight (us)   latency (us)   interval (us)
   10           27979.456          28906.551        927.095               -
   11           28879.456          29780.928        901.472         874.377
   12           29879.454          30781.557        902.103        1000.629
...
   29           46879.460          47785.307        905.847        1006.270
[48842.368 us] worst latency 927.095 us over 20 slots, slot period 1000.000 us
```

With one selector per lane the same run gave 871.5 to 895.7 us
(runs/2026-12-21-top-testbench.md). The model gives 910.9 us for an
unloaded 48 + 48 slot. The first slot also waits for the codebook commit.

The same runs on d1f852f, which adds the link sequencer's fixes E and F
(689225d, d601359) and the late-PPS rule (5ac77c2) to the shared selector:
short 356 passed, settings 409 passed, resets 625 passed, reference 2,331
passed and long 1,689 passed, none failed, with the same latencies (899.6
to 927.1 us) and last-word intervals (874.4 to 1,006.3 us). `make test`
passed on that tree in the build folder of these runs.

## Not run

The top-level cases that the reviews ask for are not built: a loaded 48 + 0
slot right behind a 48 + 48 one, 48 + 8 with a noise load, and slots with
different noise on the two carriers. The long run has no noise load. The
shared selector is not covered under a selector reset in mid-traffic, and
no test drifts sel_clk against dp_clk around it.
