# Full-device place and route, first attempts, 2026-12-21

We tried to place and route the whole image once with nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --speed 7`, the frozen LPF, seed 1). No attempt
had produced a routed design when this record was written. The image is
much fuller than the plan assumed, and both of nextpnr's analytic placers
slow down sharply near the density limit.

## Netlists

| Netlist | Source | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB after packing | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| A | working tree at about 15:25 (lanes of 4ba4ecf, Ethernet port before its first commit d84cce5) | 49,925 | 7,811 | 1,258 | 76,706 (91 %) | 60,196 (71 %) | 176 | 104 |
| B | commit 059426c (`git archive`, `make synth`, 9 min 20 s) | 47,071 | 7,831 | 1,214 | 73,620 (88 %) | 60,643 (72 %) | 177 | 104 |

Netlist B is smaller mainly because ram_sdp can now leave out Yosys's
read-during-write bypass (4c2b15d) and the framers' buffers moved to
ebr_sdp. Each LUT-RAM cell (TRELLIS_DPR16X4) costs about six COMB places
after packing, so the 1,214 of them take about 7,300 of the 73,620.

## Attempts

| Run | Netlist | Options | Outcome |
|---|---|---|---|
| 1 | A | `--placer static` | analytic phase stopped at 9.9 % COMB overlap; strict legalisation still running after 50 minutes, stopped |
| 2 | A | `--placer heap` | first HeAP iteration 1,493 s, then about 60 s each; placed after 38 iterations and detailed placement; router1 still had 336,000 arcs to route after 125,000 iterations (about 100 fewer per 1,000 iterations), stopped |
| 3 | A | `--placer heap --placer-heap-beta 0.97` | no first iteration after 20 minutes, stopped |
| 4 | B | `--placer heap` (flow/pnr.sh, seed 1) | first iteration 468 s, second not finished after 55 minutes, stopped |
| 5 | B | `--placer heap --router router2`, seed 2 | first iteration 785 s, second not finished after 50 minutes, stopped |
| 6 | B | `--placer heap --placer-heap-no-ctrl-set --router router2`, seed 3 | first iteration 768 s, second not finished after 25 minutes, stopped |
| 7 | A | `--placer heap --router router2`, seed 1 | placed in about 85 minutes (first HeAP iteration about 25 minutes, then about 40 s each, then detailed placement); router2 at its third iteration after 15 minutes with 121,126 of 1,739,661 wires overused (153,534 after the first), still routing when the session stopped |

Netlist B stalls in HeAP's second iteration on every seed tried, while
netlist A passes it in about a minute. We did not find the cause; B differs
from A in the framers' DP16KD blocks (ebr_sdp, instantiated directly), the
removed read-during-write bypasses and about 3,000 fewer LUTs.

HeAP spreads cells to a maximum density of 0.9 by default, and netlist A
needs 0.91 of the COMB sites, which explains run 2's slow start. Run 1's
static placer could not remove the last 10 % of overlap.

## What follows

The image has to become smaller before the full device can be closed, and
the largest units are the places to look: the four selectors (about 5,700
COMB each against the estimate of 3,800), the four solvers (about 5,000
against 2,600), and the LUT RAM of both. Their out-of-context runs meet
their clocks with the third of margin, so the margin the full device takes
back is there, but not the room. The first routed result is still owed.
