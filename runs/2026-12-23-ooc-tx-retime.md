# tx_clk paths that tolerate one long wire, 2026-12-23

On the routed image of b49a105 (runs/2026-12-23-pnr-b49a105-seed4.md)
tx_clk reached 94.0 MHz with 809 failing endpoints, and the band floorplan
tried since (io-band 19, RTL of main, seeds 1 to 4) gave 78.5, 91.3, 93.9
and 94.1 MHz. In both, the worst tx_clk groups are the same kind of path: a
flop in one unit, one net of 3 to 4 ns across the die, and then two to five
LUTs into the clock enable of a wide register in another unit.

| Group (b49a105, seed 4) | Slack | Cause | Fix |
|---|---|---|---|
| sequencer.tick_valid (34) | -2.644 | reference_good and the tick crossing through tick_take into the enables of the slot counters | tick_take is a flop, the counters' enable one LUT from local flops |
| sequencer.command_target, kind, buffer, flags (42) | -2.455 | both crossings' ready through the take decision into the command word's enable | far inputs registered, command decided a cycle ahead, word enable a flop |
| sequencer.copy_running, count_abort, buffer_return_id, slot_begun_next | -1.85 to -1.43 | crossing ready, buffer done and the lanes' target in the same decisions | registered on arrival |
| bridge.buffer_write_data (13) | -2.336 | five LUTs of the receive decode into the operation word's enable | word and address loaded every cycle |
| bridge.codebook.wr_en, per_write | -2.33 | opcode compare shared by the write strobe and the bus | opcode and address classes decoded with the header word |
| bridge.table_word (32) | -2.043 | 16-way mux of the written mask into the word's clear | mask taken a cycle ahead with the index |
| bridge.counter_base, counter_pending, taken_sum | -1.35 to -0.54 | events from other units and the status word select in the counter read | events registered, selects taken with the header |
| decisions.memory_write_data, address (46) | -2.239 | the FIFO's valid through the take into the word's enable | word and address loaded every cycle |
| decisions.index_low, record_* (50) | -1.18 to -0.65 | intake state decode in the take | intake flags written with the state |
| LSR of board units, monitor, sequencer copies | -2.1 to -0.45 | tx_reset net across the die | kept local copies, released a cycle later |

## Cycles that moved

| Figure | Change |
|---|---|
| slot_tick, current_slot, seconds after a tim_clk tick | one tx_clk cycle later |
| entry into fallback after reference_good falls | one cycle later |
| a frame command after its decision | one cycle later, so two cycles after its cause |
| abort on both links after a missing PPS (timing smoke) | 0.52 to 0.54 us |
| receive and event counts | one cycle after their event |
| monitor, sequencer and board units leaving a tx reset | one cycle after tx_reset |

The short top-level run on the committed RTL (7214ff5) passed 430, 0
failed, with every decision, register response and weight word on both
links compared against the model. The longer top-level runs were not run
(below).

## Out of context before

`flow/ooc.sh before anchored 1 2 3` on 4639ed7 for the Ethernet port, and
the unit commands of runs/2026-12-23-ooc-link-timing.md for the others,
target 167 MHz. Levels are LUTs on nextpnr's critical path, a carry chain
counted once.

| Unit | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| Ethernet port tx_clk | 163.77 (missed) | 159.92 (missed) | 162.65 (missed) | counts_cross into the event counters, 3 levels, 3.7 ns routing; lookup_address into counter_base, 5 levels |
| link_sequencer | 206.70 | 205.68 | 203.46 | buffer_return_id and count_fallback_frame, 4 to 5 levels |
| ref_monitor | 221.88 | 204.12 | 202.59 | the toggle checks, 3 levels |
| slot_timing (tim_clk) | 199.36 | 190.15 | 209.69 | since_pps through a carry chain into fault, 4 levels |

On the synthesized netlists the deepest cones were 5 levels in the
sequencer (49 endpoints, behind tick_valid), 5 in the monitor (1) and 5 in
the Ethernet port (163). Both worst Ethernet port paths are among those
changed above.

## Not run

The out-of-context runs after the changes, the routed image and the LUT
levels after were not run in the time of this work. Of the tests, lint,
make smoke (every bench passed, timing smoke 60), make board-units (848, 69
and 90 passed, each planted fault caught), the decision_builder bench and
planted faults 10 and 11 were run; make smoke and make board-units ran on a
tree that also gave the bridge, the decision builder and link status local
reset copies, which were taken out before the commits. make top-short passed 430, 0 failed on 7214ff5. make board, make
settings and make reference were not run, and make mutants was run only for
rows 10 and 11.
