# The solver's op generator and the lane's remaining dp_clk paths, 2026-12-23

On the routed image of 662a040 (runs/2026-12-23-pnr-seeds-662a040.md)
dp_clk reached 83.5 MHz on seed 4 and 79.9 MHz on seed 1 against 93.75.
Seed 4 was held by the solver's op generator (slot_b_address -1.316 ns,
slot_a_address -1.020, slot_a_jump and slot_b_stride -0.787, op_template
CE -0.541) and seed 1 by the rebuild's exponent (LSR, -1.850), its compact
counter (CE, -1.618), the group FIFO's read pointers (CE, -1.134) and the
solver's stage register (CE, -0.781). We fixed each at its cause. No
solver problem and no rebuild problem takes a cycle more.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046. "Before" is main
at 9c2ebba, "after" is 709e34c. The final rebuild encoder (2661ada) and the
simulation-check guard (d1c3a6d) came after the out-of-context runs.

## Causes and fixes

The term stage loaded its op registers and slot state on the pop, and the
pop combined the queue count, the barrier and drain tests and the hold.
On seed 4 that net ran 6.7 ns of routing to some 200 flops, with four LUT
levels before it. The stage now loads the queue head whenever it is idle
or its op ends (finish), whether or not the head is popped, so the pop
only reaches the valid and count flops. The flags that pick an update are
flip-flops formed from their next values: op_final (!op_valid ||
slot_last), slot_jump, slot_reload and expand_wait (reserved_full ||
!copy_done). The jump count wraps from zero instead of testing for it,
because a wrapped count would reach one only after 31 slots. With the head
loaded while idle, the channel memory's port lost the rsqrt seed reads
whenever the stale head had a_channel set (problem 8 of the solver smoke
test, six words off by one LSB). The port now reads the seeds unless a
valid term addresses it.

In the rebuild, the exponent's encoder was a chain of conditional ORs,
which synthesis turned into a set on the exponent flops driven by the
carry chain and the drain_step decode. The drain's first step and the
candidate period's last cycle are now flops (drain_first, period_last),
the one-hot is encoded as masked ORs and the difference and the one-hot
are kept wires. compact is cleared in every idle cycle, so its enable no
longer waits for the start handshake.

In the lane, the group FIFO's read enable and the stage's clock enable
were head_valid && (!solver_group_valid || solver_group_ready).
stage_open is now a flop formed from the solver's new group_ready_next,
and the stage loads the FIFO head whenever it is open. group_ready_next is
written from the ways into and out of RECEIVE. A first version decoded it
from phase_d, which put the solver's phase logic in front of stage_open
(0.43 ns of slack out of context on seed 3, the lane's worst path).

Every flop that stands for a decode is checked against it in simulation.
A slot_jump compare changed from 2 to 3 stops the solver bench ("slot_jump
0 beside a jump count of 1"), and a period_last one cycle early stops the
rebuild bench.

## Logic depth

Deepest path into each register of the lane netlist, counted on the
synthesized netlist (LUT4 levels, -nowidelut, and carry chains).

| Register | Before | After |
|---|---|---|
| solver slot_a_address, slot_b_address | 6 LUT (DI, through pop) | 3 LUT (DI, reload select); adder path 1 carry + 1 LUT |
| solver slot_a_jump | 6 LUT (CE) | 3 LUT (LSR, reload enable) |
| solver slot_a_stride, slot_b_stride | 6 LUT (CE) | 3 LUT |
| solver op_template, op_row | 4 LUT (CE, pop) | 2 LUT (CE, finish) |
| rebuild exponent | 1 carry + 4 LUT into LSR | 1 carry + 4 LUT into DI, LSR tied low (2661ada) |
| rebuild compact | 5 LUT (CE) | 1 carry + 1 LUT (DI) |
| group FIFO rd_gray, rd_pointer | 7 LUT (CE) | 6 LUT (CE) |
| lane solver_group_data | 6 LUT (CE) | 2 LUT (DI), CE from stage_open |

The reload select of an address is five inputs (op_final, the queue's read
pointer, both queue entries and the jump address), which takes two LUT4
levels before the final select. Five of the six levels left in front of
the FIFO's read pointers are the FIFO's own rd_valid (Gray decode and
compare), which is in rtl/common/dc_fifo.sv and was not changed.

## Out of context

flow/ooc_lane.sh, seeds 1 to 3, `--freq 125` on every clock, so nextpnr
exits with an error on sel_clk in every run, as before (108.96 to 111.01
MHz against its own 100 MHz).

| Seed | dp_clk before | dp_clk after | worst dp_clk path after |
|---|---|---|---|
| 1 | 137.87 | 135.08 | 7.40 ns, group_fifo.wr_reset_sync.q to stage_open |
| 2 | 130.12 | 132.19 | 7.57 ns, solver.phase to y_kind_d |
| 3 | 134.99 | 138.39 | 7.23 ns, solver.current to after_c |

Slack at 125 MHz of the registers named above, seeds 1 / 2 / 3:

| Register | Before | After |
|---|---|---|
| solver slot_b_address | 1.64 / 1.78 / 1.71 | 4.20 / 3.74 / 3.79 |
| solver slot_a_address | 1.84 / 1.64 / 1.92 | 3.22 / 3.73 / 3.43 |
| solver slot_a_stride | 1.45 / 1.21 / 1.25 | 3.91 / 2.89 / 3.29 |
| solver slot_a_jump | 1.66 / 1.28 / 1.35 | 3.29 / 2.85 / 3.73 |
| solver op_template | 2.83 / 2.62 / 2.86 | 4.33 / 3.57 / 4.63 |
| rebuild exponent | 1.94 / 1.75 / 2.11 | 2.78 / 1.08 / 2.22 |
| rebuild compact | 1.79 / 2.01 / 1.70 | 4.75 / 4.52 / 4.47 |
| group_fifo rd_gray | 1.58 / 1.75 / 1.43 | 2.06 / 2.63 / 3.25 |
| solver_group_data | 2.34 / 2.38 / 2.01 | 3.48 / 3.56 / 3.50 |
| stage_open | not present | 0.60 / 1.57 / 1.48 |

The exponent figures are of 709e34c, whose encoder had seven LUT levels
and no carry chain. 2661ada restores the carry chain (one carry chain and
four LUTs, as on main, now into DI), and was synthesized in the rebuild
alone but not placed.

The lane's worst dp_clk paths are now the FIFO's rd_valid into stage_open,
and the solver's generator decodes (y_kind_d, has_ops and x_last CE,
after_c, ops_first), at 0.4 to 0.9 ns at 125 MHz. The whole image was not
placed and routed again.

## Tests

| Test | Result |
|---|---|
| `make lint` | clean |
| solver unit bench | 51 passed, every problem's cycles as on main (4,026 at K = 8, 4,944 with noise) |
| solver smoke | 24 passed, every problem's cycles as on main (3,984 at K = 8) |
| rebuild unit bench | 43 passed, 3,126 cycles at n = 48 |
| `make smoke` | all passed but candidate_handover, which the new op_final check stopped before the lane's first reset; with the checks waiting for the first reset it passed (40 lane resets) |
| `make top-short` | 430 passed, 0 failed (on 2661ada, before the check guard) |
| check_docs | clean |

## Not run

`make long` and `make latency` were started on d1c3a6d and were still
running when this record was written. `make unit` was not run as a whole
(rsqrt, correlation and selector are unchanged), nor were `make
netlist-correlation`, `make netlist-rebuild` and `make mutants`. No planted
fault row's line moved: rows 2, 3 and 22 are lines that were not changed.
The out-of-context runs of the final encoder and the routed full image
were not done.
