# First routed image, 2026-12-22

nextpnr-ecp5 0.11.1 routed the whole image for the LFE5U-85F, speed 7,
CABGA554, with the frozen LPF, on seed 2. Timing is far from closed: every
clock but tim_clk misses its target by a third or more, and tim_clk by 8 %.

The netlist is `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`) of the
RTL of commit 5624fc3, which the later commits of this record leave
unchanged: 40,125 LUT4, 40,848 TRELLIS_FF, 173 DP16KD and 96 MULT18X18D.
Three changes since the attempts of runs/2026-12-21-pnr-shared-selector.md
took the flip-flops from 51,540 to 40,848, with the same cycles and results
(each unit's run record has its tests):

| Change | Flip-flops | Record |
|---|---|---|
| correlation engine and rebuild row registers as LUT RAM (b8fc97d) | -5,348 | runs/2026-12-21-ooc-correlation_engine.md, runs/2026-12-21-ooc-channel_rebuild.md |
| selector delay pipelines carry indices (758cd68) | -1,192 | runs/2026-12-21-ooc-greedy_selector.md |
| engine and rebuild products in the multipliers' own registers (5624fc3) | -4,152 | the same engine and rebuild records |

Packed, the image takes 63,896 of 83,640 LUT places (76 %, 1,269 more than
before, most of them LUT RAM).

## Command

```
make synth
make pnr SEED=2        # flow/pnr.sh 2
```

flow/pnr.sh runs

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/mimo_top.json --lpf constraints/mimo.lpf \
    --placer static --router router2 --pre-place flow/floorplan.py --seed 2 --threads 3 --timing-allow-fail \
    --report build/pnr/seed2/report.json --write build/pnr/seed2/routed.json \
    --textcfg build/pnr/seed2/mimo_top.config --log build/pnr/seed2/nextpnr.log -q
```

The options that a routed result needed: the static placer, router2 and
the strip floorplan of flow/floorplan.py (doc/floorplan.rst) with the LUT
RAM cells left out of the regions. `--timing-allow-fail` turns the failed
clocks from errors into warnings, so that nextpnr ends with status 0 and
flow/pnr.sh goes on to its constraint check and summary; the first run,
made without it in a scratch folder with the same netlist and a copy of the
floorplan, wrote the same routed design and report and ended on seven
errors. `make pnr SEED=2` then gave the same placement wirelengths, the
same 98 router iterations and the same figures below, and
flow/check_constraints.py passed on its log, netlist and routed design.
flow/run_summary.py exits with status 1 because the clocks are missed, so
`make pnr` ends in an error.

Router2 took 98 iterations and 583 s: 88,287 overused wires after the
first, 3,868 after the tenth, 669 after the twentieth, 97 after the
fortieth, 10 after the eightieth and none after the ninety-eighth.
Placement took about 20 minutes on three threads.

## Utilization

```
  TRELLIS_COMB    63896 /  83640
  TRELLIS_FF      40848 /  83640
  TRELLIS_RAMW     1156 /  10455
  DP16KD            173 /    208
  MULT18X18D         96 /    156
  TRELLIS_IO         42 /    365
  EHXPLLL             3 /      4
  ECLKSYNCB           2 /     10
  CLKDIVF             2 /      4
  IOLOGIC            10 /    224
  SIOLOGIC           11 /    141
  DCCA                7 /     56
```

## Clocks

| Clock | Achieved | Target | Placement estimate |
|---|---|---|---|
| dp_clk | 49.83 MHz | 93.75 MHz | 41.44 MHz |
| sel_clk | 58.67 MHz | 75 MHz | 46.26 MHz |
| tx_clk | 75.48 MHz | 125 MHz | 68.21 MHz |
| rgmii_rxc | 76.96 MHz | 125 MHz | 83.63 MHz |
| tim_clk | 115.09 MHz | 125 MHz | 125.61 MHz |
| sclk_left | 83.96 MHz | 125 MHz | 80.06 MHz |
| sclk_right | 97.34 MHz | 125 MHz | 107.58 MHz |

Hold was not checked; nextpnr 0.11.1 reports setup only. The crossing
paths in the report (23 of them) were not compared with the crossing
bounds of doc/clocks.rst.

## Worst paths

The worst path of each clock, from the log's critical path reports
(coordinates are tiles, x then y):

| Clock | Delay | Routing | Path |
|---|---|---|---|
| dp_clk | 20.07 ns | 17.74 ns | the solvers' weight queues of lanes 2, 3 and 1 (x = 62 to 94) through lane control's weight round robin and lane 0's setting tag to the free-buffer crossing, nine LUTs |
| sel_clk | 17.05 ns | 14.52 ns | selector 0's output flight register through a group FIFO's fill compare (x = 91 to 94) back to the selector's group push and on to the FIFO's write side, 4.74 ns on the last net alone |
| tx_clk | 13.25 ns | 12.16 ns | the bridge's operation data through the register decode to the fallback table's enables (x = 69 to 35) |
| rgmii_rxc | 12.99 ns | 11.89 ns | rx_reset (99, 92) to the candidate stores' write address of lane 2 |
| sclk_left | 11.91 ns | 10.41 ns | link 0's command crossing to the framer's word state, through cells at y = 56 and y = 90 |
| sclk_right | 10.27 ns | 9.19 ns | link 1's framer word select |
| tim_clk | 8.69 ns | 6.98 ns | the accept crossing's slot compare to the seconds counter |

Every worst path is mostly routing (84 to 92 %). The dp_clk and sel_clk
paths are control paths that cross the lane regions in one cycle, and the
link framers were placed in the middle of the die, far from their pins on
the left and right edges, so their paths carry 7 to 10 ns of wire.

## Placement

runs/2026-12-22-pnr-routed.png is the placement, one pixel block per tile,
coloured by the unit that holds most of its cells (flow/run_summary.py):
lane 0 red, lane 1 orange, lane 2 green, lane 3 blue, selector 0 purple,
selector 1 pink, lane control yellow, Ethernet cyan, link framers olive,
timing light red, other grey. The top of the picture is y = 0, where the
PHY pins are.

## Other attempts of this round

| Netlist | Options | Outcome |
|---|---|---|
| d1f852f, seed-3 strip placement | router2 with timing-driven routing off | 94,582, lowest 1,757 at iteration 21, then rising to 3,589 at 31, stopped |
| d1f852f, the same placement | router1 with timing-driven routing off | 243,183 arcs left after 58,000 iterations at 106 s per 1,000, stopped |
| b8fc97d (row RAMs) | strips, `--placer heap` | 101,373, then 20,794 at iteration 8, stopped |
| b8fc97d | strips, static, seeds 2 to 5 | the legaliser had not finished after 45 minutes, stopped |
| b8fc97d | lanes below y = 24, selectors in a band above, static | the same |
| d1f852f and b8fc97d | selectors in a band at y = 40 to 58, HeAP | HeAP could not legalise a selector LUT |
| 758cd68 (selector pipelines) | strips, static, seeds 3, 4 and 6, with and without the LUT RAM in the regions | the legaliser had not finished after 35 minutes, stopped |
| 758cd68 | no floorplan, static, seed 3 | 102,936, then 37,136 at iteration 6, stopped |
| 5624fc3 | strips with LUT RAM free, static, seed 3 | 88,245, lowest 986 at iteration 30, then 4,194 at 47, stopped |
| 5624fc3 | the same, seeds 4 and 6 | lowest 2,968 and 3,067 at iterations 17 and 18, then 6,758 and 7,189, stopped |
| 5624fc3 | the same, seed 5 | stopped early to free a core |
| 5624fc3 | strips with LUT RAM free, `--placer heap --placer-heap-beta 0.7`, seeds 3 and 4 | HeAP could not legalise a carry cell |

One seed of five routed, so the image routes only just. Turning off
timing-driven routing did not help on the old netlist: router2's overuse
fell faster but stalled in the same way, so the stalls came from the
density of the placement, not from critical nets ignoring congestion.

## Outcome

The image places and routes, so the floorplan, the static placer and
router2 are the options of flow/pnr.sh, with `--timing-allow-fail` so that
the flow reaches its summary. Closure is open:
dp_clk reaches 53 % of its target and sel_clk 78 %. The next steps are
registers on the control paths that cross regions (the weight round robin,
the group FIFO handshake, the candidate store write port and rx_reset
fan-out, the bridge's register decode), regions for the framers and the
Ethernet port near their pins, and more seeds.

## After this run

Three changes followed, aimed at the worst paths above: a register slice
per lane in front of lane control's weight merge
(runs/2026-12-22-weight-merge.md), a registered handshake between each
selector and its lanes' group FIFOs, with each FIFO keeping its own copy of
the other side's reset (runs/2026-12-22-group-handshake.md), and a keep on
every synchronizer process in sync_bits. Synthesis had merged the identical
reset synchronizers of the four lanes' group FIFOs into the one named after
lane 3, which the floorplan then held in lane 3's strip, so the sel_clk path
above ran from selector 0 across the die to x = 91 to 94 and back. The
netlist of commit 1e69862 has 40,287 LUT4 and 41,488 flip-flops. Its
placement on seeds 1 to 4 (`make pnr-seeds`) was still in the static
placer's legaliser after 25 minutes and was stopped, as the
netlists of b8fc97d and 758cd68 had been for more than 35 minutes, while
those of d1f852f and 5624fc3 legalised in a few minutes; the cause is not
known. The effect of the three changes on the routed clocks is not measured.
