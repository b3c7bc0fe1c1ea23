# Full-device place and route with the shared selectors, 2026-12-21

nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7`, the frozen LPF.
The netlist is `make synth` of the RTL named in each table. That of
d1f852f has 40,062 LUT4, 6,815 CCU2C, 948 DPR16X4, 51,540 TRELLIS_FF, 173
DP16KD and 96 MULT18X18D, which nextpnr packs into 62,627 TRELLIS_COMB
(74 %); that of b38b58d packs into 62,576.

## Attempts without a floorplan

Netlist of b38b58d (the shared selector before the sequencer and late-PPS
fixes; 40,047 LUT4).

| Run | Options | Outcome |
|---|---|---|
| seeds 1 to 4 | `--placer heap` (router1) | placed in about 33 minutes (HeAP 1,003 s, refinement 988 s on seed 1); router1 still had 282,000 to 290,000 of 293,000 arcs to route after 44,000 to 113,000 iterations, stopped |
| 5 | `--placer heap --router router2` | 85,526 wires overused after 2 iterations, stopped |
| 6 | `--placer heap --placer-heap-beta 0.8 --router router2` | 109,747, then 79,887, 63,090, 56,002, 52,239, 53,083 overused, stopped |
| 7 | `--placer heap --placer-heap-beta 0.8` (router1) | stopped as routing began |
| 8 | `--placer static --router router2` | 101,453 overused after the first iteration, 33,523 after the sixth, then 32,524 to 35,063 up to the tenth, stopped |
| 9 | `--placer heap --no-tmdriv --router router2` | 118,451, then 88,073, stopped |

The static placer legalised at 74 % (it did not at 88 %) and gave the
shortest wiring, 708,712 against 815,000 to 877,000 for HeAP after
refinement. Router2's congestion map of run 8 (`--router2-heatmap`) put
the overuse in a band around y = 58, the middle of the three DSP rows (10,
34 and 58), between x = 40 and 72:

```
y       50   52   54   56   58   59   60   62   64
wires  654  719 1273 1882 2186 2436 2204 1740 1396
```

By net, the solvers' nets held 19,505 of the overused wires in the seventh
iteration, the correlation engines' 14,483 and the rebuilds' 9,763, and the
datapath's shifters (shifted_value, over36) came first among the solver's.
The lanes had crowded the middle of the die and its DSP row.

## Floorplan

flow/floorplan.py runs before placement (`--pre-place`) and holds each
lane's cells in a region of its own and each shared selector in the half of
the die that holds its two lanes. Nothing else is constrained.

Netlist of d1f852f (the tree that landed, 40,062 LUT4), all with `--placer
static --router router2 --pre-place <floorplan>` unless the table says
otherwise. The overused wires are router2's count after each iteration.

| Run | Floorplan | Seed | First iteration | Lowest, at iteration | Last seen |
|---|---|---|---|---|---|
| quadrants | one quadrant per lane | 1 | 97,837 | 14,221 at 10 | stopped at 10 |
| quadrants | one quadrant per lane | 3 | 98,375 | 9,130 at 16 | 10,412 at 20 |
| quadrants | one quadrant per lane | 4 | 101,020 | 18,396 at 11 | stopped at 11 |
| quadrants, HeAP | one quadrant per lane, `--placer heap` | 2 | 99,552 | 22,949 at 10 | 23,986 at 11 |
| strips | strips (flow/floorplan.py) | 5 | 95,552 | 7,752 at 16 | 7,896 at 17 |
| strips | strips | 6 | 93,400 | 1,781 at 22 | 10,915 at 41 |
| strips, alternate weights | strips, `--router2-alt-weights` | 6 | 58,300 | 6,022 at 46 | 6,022 at 46 |
| flow/pnr.sh | strips | 2 | 93,380 | 4,293 at 18 | 4,498 at 20 |
| flow/pnr.sh | strips | 3 | 93,140 | 1,200 at 28 | 3,066 at 43 |
| flow/pnr.sh | strips | 4 | 92,123 | 2,425 at 21 | 4,926 at 30 |
| strips with a gap | lanes 2 and 1 narrowed to leave x = 57 to 68 free | 6 | 93,856 | 3,511 at 17 | 3,511 at 17 |
| strips with a gap | the same | 1 | 95,370 | 4,946 at 17 | 4,946 at 17 |

Seed 1 of flow/pnr.sh did not finish its placement refinement within 20
minutes and was stopped.

With quadrants the lower two lanes had only the DSP row at y = 58 in their
half, and on seed 3 it held 50 of its 52 multipliers against 15 at y = 34.
The overuse stalled near 9,000. Strips spread each lane over
all three DSP rows and brought the overuse down to 1,200 to 7,752, but every
run then stalled or turned upwards again. On seed 6 the remaining overuse
sat around the middle of the die (x = 42 to 74, y = 49 to 61), where lanes 2
and 1 meet and the Ethernet port's cells sit, and in the gap variant the
solver of lane 1 held the most overused wires.

Router1 on the strips (`--placer static --pre-place flow/floorplan.py`,
seed 6) behaved far better than on the unconstrained placements, where it
ripped up about half of what it routed: 292,639 arcs to route, 269,158 left
after 45,000 iterations, 236,445 after 100,000 and 234,563 after 106,000,
with four of five arcs routed without a ripup. It slowed from about 3 s to
90 s per 1,000 iterations as the remaining arcs grew harder, and it was
still routing when the session's runs were stopped. Router1 on seeds 2 to 4
with the same options had just begun routing then. Seed 1 of the static
placer stayed in its refinement at iteration 5 for more than 20 minutes in
both runs that used it.

## Timing at placement

nextpnr writes no clock figures into its report without routing, so these
are the log's estimates after placement (flow/floorplan.py, static placer,
seed 3; a `--no-route` run gave the same figures):

| Clock | Estimate | Target |
|---|---|---|
| dp_clk | 44.44 MHz | 93.75 MHz |
| sel_clk | 78.63 MHz | 75 MHz |
| tx_clk | 70.66 MHz | 125 MHz |
| rgmii_rxc | 74.81 MHz | 125 MHz |
| tim_clk | 71.11 MHz | 125 MHz |
| sclk_left | 67.03 MHz | 125 MHz |
| sclk_right | 70.73 MHz | 125 MHz |

Without the floorplan the same estimates were 52.8 to 60.8 MHz for dp_clk
and 73.5 to 81.3 MHz for sel_clk. The units met their clocks by a third out
of context (runs/2026-12-21-ooc-*.md), so most of the loss is wiring across
the full die. The worst paths are not known, because nextpnr prints them
only after routing.

Utilization after placement (flow/run_summary.py on the `--no-route` run):

```
  TRELLIS_COMB    62627 /  83640
  TRELLIS_FF      51540 /  83640
  TRELLIS_RAMW      948 /  10455
  DP16KD            173 /    208
  MULT18X18D         96 /    156
  TRELLIS_IO         42 /    365
  EHXPLLL             3 /      4
```

runs/2026-12-21-pnr-shared-selector.png is that placement, one pixel block
per tile coloured by the unit that holds most of its cells (grey where the
packer's cells carry no source name).

## Outcome

No run produced a routed design. The floorplan and the static placer with
router2 are in flow/pnr.sh because they came closest, and they are the
options that a routed result will have to name. The overuse that is left
sits where the lanes' solvers, correlation engines and rebuilds are densest,
so the next step is a smaller lane, not a router setting: the solver is the
largest and most congested unit (4,854 LUT4 places, its shifters first among
the overused nets), and sharing solvers, which would remove two of the four,
needs a channel staging buffer in front of the shared solver to keep the
latency bound under a noise load (doc/design_review.rst).
