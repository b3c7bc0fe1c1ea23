# Netlist run of the channel rebuild, 2026-12-22

The rebuild's testbench failed 41 of 43 problems on the synthesized
netlist while the RTL passed. The cause is the simulation model, not the
hardware. The DP16KD in the ECP5 library's cells_sim.v (Yosys 0.69) is
declared `(* blackbox *)` with ports and parameters and no body, so the four
blocks of the codebook never drive their outputs. Verilator gives the
undriven read word one value for the whole run, and every rebuilt port is
then wrong. The correlation engine's netlist has no block RAM, which is why
its run passed.

The failures were not limited to the first candidate. The testbench prints
only the first four mismatches of a problem, and those all fall in compact
0. With `+trace`, 47,328 of the 48,000 channel words read back differed
from the model, in every candidate position from 0 to 47. We did not look
into which 672 words matched.

## The mapped hardware

The synthesis log maps the store to the block and merges the first read
register into it:

    Checking read port `\codebook.unchecked.memory'[0] in module `\channel_rebuild': merging output FF to cell.
    mapping memory channel_rebuild.codebook.unchecked.memory via $__DP16KD_

Each of the four DP16KD cells in the netlist holds 9 bits of the 32-bit
word, with both ports 9 bits wide, port A writing and port B reading.

| Parameter or pin | Netlist | Meaning against ram_sdp |
|---|---|---|
| DATA_WIDTH_A, DATA_WIDTH_B | 9, 9 | 2,048 x 9 per block |
| REGMODE_A, REGMODE_B | NOREG, NOREG | block output register off |
| WRITEMODE_A, WRITEMODE_B | READBEFOREWRITE | no read on port A, so it has no effect |
| CSDECODE_A, CSDECODE_B | 0b000, with CS pins tied low | always selected |
| CEB | `issue` | the read register's rd_en |
| OCEB, RSTB | 1, 0 | |
| ADB13 to ADB3 | `{beam[6:0], phase[5:2]}` | rd_addr |
| DOB8 to DOB0 | `codebook.read_word` | first read register |

The second output register (OUTPUT_REGISTER = 1) is 32 TRELLIS_FF cells in
fabric with CEMUX "1", as in the RTL, where it has no enable. The netlist
therefore has the RTL's latency and hold behaviour, and no image fault was
found.

## The top-level DP16KD model

tests/top/models/DP16KD.sv covers only the 36-bit pseudo dual-port mode
that rtl/common/ebr_sdp.sv instantiates. On this netlist Verilator stops on
the parameters that the model does not declare (`Parameter not found:
'CLKAMUX'`, then the INITVAL parameters). With those declared in a copy in
the build folder it stops at time 0:

    DP16KD model: only DATA_WIDTH_A = DATA_WIDTH_B = 36 is modelled, not 9 and 9

## Fix

tests/unit/netlist/DP16KD.sv is a second model for netlist runs. It covers
both ports 9 or 18 bits wide and the 36-bit pseudo dual-port mode, the
three write modes, REGMODE, CSDECODE, sync and async reset, and INITVAL,
and it gives an unknown word when the two ports read and write one word on
the same time step. It stops on mixed port widths, on widths 1, 2 and 4,
and on inverted clocks. Its 36-bit mode follows the reading of the
top-level model (low half on DIA and DOA, byte enables on ADA0 to ADA3,
both halves read on CLKB, REGMODE_A acting on the low half). The two
models have not been compared against each other. tests/unit/netlist/run.sh
puts it before cells_sim.v so that Verilator takes it, and a new option
`--ebr-register` turns on every block output register as a planted fault.

## Runs

Verilator 5.046, Yosys 0.69, two build jobs, the script of this commit
with its build folder moved.

| Run | Before | After |
|---|---|---|
| `run.sh channel_rebuild` | 2 passed, 41 failed | 43 passed, 0 failed (49 s) |
| `run.sh channel_rebuild --ebr-register` | | 2 passed, 41 failed |
| `run.sh channel_rebuild --short-pipeline` | | 2 passed, 41 failed |
| `run.sh correlation_engine` | 17 passed, 0 failed | 17 passed, 0 failed |

The passing rebuild run raised no read and write collision from the
ram_sdp check in the bench's own stores.

## Not covered

Only the 9-bit mode with NOREG and READBEFOREWRITE has run. The 18 and
36-bit modes, OUTREG, the resets, INITVAL and the collision marking of the
new model have not been exercised, and Icarus was not tried. Verilator
warns MULTIDRIVEN on the model's memory and read latches, which both ports
write. No make target runs the rebuild's netlist yet.
