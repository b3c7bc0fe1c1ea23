# Lane hard blocks without `lanes-top`, 662a040's netlist, 2026-12-23

The netlist of 662a040 (the current RTL of main at 9c2ebba) placed with
the floorplan of flow/pnr.sh less its last option, `io-band=19
selectors-low hard-low`, seeds 1 to 4, nextpnr-ecp5 0.11.1 with the static
placer and router2, as flow/pnr.sh runs it but outside the make target.
The question was whether holding each lane's EBRs and multipliers from the
top down (`lanes-top`) costs router2 its convergence, since 662a040 with
it routed on two seeds of four while b49a105's netlist without it routed
on all four (runs/2026-12-23-pnr-io-band.md).

It does not. Without `lanes-top`, 662a040's netlist routed on no seed:

| Seed | Overused wires at iteration 20 | 40 | 60 | 70 | Outcome |
|---|---|---|---|---|---|
| 1 | 1,294 | 1,636 | 13,377 | 26,924 | diverging, stopped |
| 2 | 1,560 | 4,842 | 28,136 | | diverging, stopped |
| 3 | | | | | static placer in strict legalisation for 52 minutes, stopped |
| 4 | 1,160 | 959 | 6,274 | 17,347 | diverging, stopped |
| b49a105, seeds 1 to 4, same options | 364 to 456 | 30 to 69 | 9 to 31 | 3 to 24 | routed in 93 to 185 iterations |

With `lanes-top` the same netlist routed on seeds 1 and 4 and diverged
slowly on 2 and 3 (1,462 overused wires at iteration 312, 2,718 at 117;
runs/2026-12-23-pnr-seeds-662a040.md). The loss of convergence therefore
comes with the netlist, the lane and tx_clk retiming between b49a105 and
662a040, and `lanes-top` stays in flow/pnr.sh. Overuse at iteration 20 is
three times b49a105's on every seed, so the extra flip-flops and kept
copies of the retiming raise demand for routing from the start, not in one
late hot spot.

Seed 2 with `lanes-top`, as flow/pnr.sh places it, was then routed with
router2's heat map (`--router2-heatmap`). Overuse fell to 455 wires at
iteration 20 and 45 to 57 from 70 to 140, then rose to 446 at iteration
291, when the run was stopped. At iteration 141 every overused wire but
three lay in one corner of the band, x = 14 to 24 and y = 3 to 16 (the
most, six, at (18, 6) and (16, 8)), and the nets fighting for them were
link 0's framer's bank merge and read data, the sequencer's link words
and the board units' window data. That corner, 13 by 16 tiles, held 2,203
cells: 1,043 of the board units, 584 of link 0's framer, 281 of the link
status unit and 185 of the sequencer. The flash updater alone, 1,508 cells,
lay from x = 2 to 44, centred at x = 21, although its SPI pins are in bank
8 at the bottom edge and its page EBR sat at (44, 82); it was in the band
only because the band takes every cell named board_units.

Seed 3 shows the legaliser stall of the issue's third finding again on a
netlist whose regions all lie below their capacity (lane strips 58 to 60 %
of LUT places with carries and LUT RAM, the band 52 %). Its cause is still
not known.

![placement of seed 1, placed and stopped in routing](2026-12-23-pnr-lanes-top.png)
