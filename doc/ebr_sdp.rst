Block RAM with its output register
==================================

rtl/common/ebr_sdp.sv is a simple dual-port RAM for read paths that must run
near the top of the EBR's speed. It instantiates DP16KD blocks in their
512 x 36 pseudo dual-port mode with the output register of the block turned
on. Yosys infers the same blocks from ram_sdp but always leaves that register
off, and without it the block's clock-to-output is 5.05 ns on speed grade 7
against 0.84 ns with it. The link framers use ebr_sdp for their weight
buffers, and each lane's candidate store for its two coefficient memories
(3,072 words of 32 bits, six blocks each).

Each block holds 512 words of the depth. Every block reads the same address,
and when there is more than one block a registered select picks the block
that was addressed. The pins follow Yosys's own mapping of a 36-bit memory
(low half on port A, high half on port B, byte enables on ADA0 to ADA3), and
only REGMODE_A, REGMODE_B and OCEA differ. In this mode each half of the read
word leaves through the output register of its own port, so both registers
are turned on and both output enables are tied high.

Ports
-----

=========  ====  ======================  ==========================================
Port       Dir   Width                   Meaning
=========  ====  ======================  ==========================================
wr_clk     in    1                       write clock
wr_en      in    1                       write wr_data at wr_addr on this edge
wr_addr    in    clog2(DEPTH)
wr_data    in    WIDTH
rd_clk     in    1                       read clock
rd_en      in    1                       read rd_addr on this edge, else hold
rd_addr    in    clog2(DEPTH)
rd_data    out   WIDTH                   word read, see the latency below
=========  ====  ======================  ==========================================

WIDTH may be 1 to 36, and DEPTH any size, which takes ceil(DEPTH / 512)
blocks. There is no reset.

Read latency
------------

================  ========  ==================================================
DEPTH             Latency   Registers after the address
================  ========  ==================================================
512 or less       2         block read latch, block output register
more than 512     3         the same, then the select register in fabric
================  ========  ==================================================

The latency counts read clock edges from the edge that takes rd_addr to the
edge after which rd_data shows the word. With rd_en low the latch holds and
rd_data keeps showing the last word read. With one block the timing is the
same as ram_sdp with OUTPUT_REGISTER = 1, so the framers took the cell
without any other change.

Differences from ram_sdp
------------------------

A read of the address being written on the same edge returns an unknown
word, as in ram_sdp with NO_READ_DURING_WRITE set. ebr_sdp has no bypass for
that case, so a user must not read a word in the cycle it is written, and
the DP16KD model gives an unknown word when one does. There is no INIT_FILE,
and memories are zero after configuration. WIDTH above 36 stops
elaboration.

Tools
-----

DP16KD is not declared in cells_bb.v, the ECP5 cell library that the lint
and synthesis read, and cells_sim.v declares it only as an empty blackbox, so
no file that Yosys installs can simulate it. The flow reads cells_sim.v as a
library for the declaration:

* read_slang: ``-v .../ecp5/cells_sim.v --allow-lib-module-redef -I .../ecp5``
* Verilator lint: ``-v .../ecp5/cells_sim.v -I .../ecp5``, with its MODDUP and
  SPECIFYIGN warnings waived

Simulations use tests/top/models/DP16KD.sv, a behavioural model of the
36-bit pseudo dual-port mode written for this project. It must come before
cells_sim.v on a Verilator command line, because Verilator keeps the first
of two modules with the same name, and Icarus must not read cells_sim.v at
all. The model gives an unknown word for a read and a write of one address
on the same time step and stops on any mode it does not cover.

Tests
-----

tests/unit/ebr_sdp/run.sh runs random writes and reads on two unrelated
clocks (periods that are multiples of 4 ps with an odd offset, so no two
edges meet) against a behavioural memory, for 512 x 36, 1,536 x 32,
3,584 x 32 and 256 x 20, in Verilator and in Icarus, 20,000 reads each.
It then synthesizes ram_sdp (512 x 36, OUTPUT_REGISTER = 1) and ebr_sdp and
compares every DP16KD pin and parameter (compare_mapping.py), and checks that
a 3,584-word ebr_sdp gives seven blocks with both output registers and no
other memory. With --bad it flips one expected word in the simulations and
swaps the read halves of a copy of the cell for the pin check, and every
check must fail.

The pin compare shows that ebr_sdp drives the block as Yosys does, but the
model only encodes our reading of the block, and no board has run the cell.
nextpnr's own conversion of the PDPW16KD primitive puts the low half of the
read word on DOB, the opposite of Yosys's mapping, so PDPW16KD was not used.
