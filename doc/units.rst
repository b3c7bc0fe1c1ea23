Units and internal interfaces
=============================

The image is split into units that meet at the interfaces below. Each
interface names its clock. Crossings between clocks use the cells in
rtl/common/ and are listed in clocks.rst.

Clocks and resets
-----------------

==============  =========  =================================================
Clock           Frequency  Units
==============  =========  =================================================
rx_clk          125 MHz    rgmii_rx, mac_rx, frame_buffer, request_parser
tx_clk          125 MHz    rgmii_tx, mac_tx, decision_builder,
                           register_bridge, ref_monitor, link_sequencer
dp_clk          93.75 MHz  channel_rebuild, correlation_engine, zf_solver,
                           lane_control
sel_clk         75 MHz     greedy_selector
tim_clk         125 MHz    slot_timing
sclk_left       125 MHz    link_framer of link 0 (left, bank 7)
sclk_right      125 MHz    link_framer of link 1 (right, bank 2)
eclk_left       250 MHz    ODDRX2F of link 0
eclk_right      250 MHz    ODDRX2F of link 1
==============  =========  =================================================

Every domain has one active-high reset named after its clock (rx_reset,
tx_reset, dp_reset, sel_reset, tim_reset, sclk_left_reset,
sclk_right_reset). It is asserted asynchronously and released synchronously
by rtl/common/reset_sync.sv. A crossing cell holds its ports not ready while
either side is in reset and empties both sides before it accepts again.

Common cells
------------

=====================  ======================================================
Cell                   Use
=====================  ======================================================
reset_sync             asynchronous assert, synchronous release (3 flops)
sync_bits              two-flop synchronizer for levels and Gray codes
pulse_cross            one-cycle pulse from one clock to another by a
                       four-phase request and acknowledge, so a reset of
                       either side alone never gives a pulse
handshake_cross        a held word with valid/ready on both sides
dc_fifo                dual-clock FIFO with Gray-coded pointers
ram_sdp                simple dual-port RAM, one write port and one
                       registered read port on their own clocks, for EBR
ebr_sdp                the same from DP16KD blocks with their own output
                       register, two-cycle read (three above 512 words)
=====================  ======================================================

Receive side to lanes (rx_clk)
------------------------------

The request parser writes each checked frame's candidates into the slot
buffer that collects the frame's target slot. lane_array holds one candidate
store per lane with two slot buffers each, and routes subbands 0 to 6 of
carrier c to lane 2c and subbands 7 to 13 to lane 2c + 1.

====================  ====  ======  =============================================
Signal                Dir   Width   Meaning
====================  ====  ======  =============================================
cand_wr_valid         in    1       one write this cycle
cand_wr_buffer        in    1       slot buffer
cand_wr_carrier       in    1       carrier
cand_wr_index         in    6       candidate index 0 to 47
cand_wr_info          in    1       1: info word, 0: coefficient word
cand_wr_subband       in    4       subband 0 to 13 (coefficient words)
cand_wr_coef          in    3       coefficient m 0 to 7 (coefficient words)
cand_wr_data          in    48      coefficient: I [31:16], Q [15:0];
                                    info: priority [47:32], beam 0 to 3 in
                                    [31:24], [23:16], [15:8], [7:0]
cand_clear_valid      in    1       clear every valid flag of cand_clear_buffer
cand_clear_buffer     in    1       buffer to clear
slot_close_valid      in    1       a closed slot is offered to the lanes
slot_close_ready      out   1       the crossing can take it
slot_close_buffer     in    1       its buffer
slot_close_target     in    16      its target slot
buffer_free_valid     out   1       one cycle: the lanes have released a buffer,
                                    or announce it free after an rx reset
buffer_free_id        out   1       which buffer
lanes_reset           out   1       dp_reset, taken on rx_clk by a synchronizer
                                    that is never reset
====================  ====  ======  =============================================

An info write marks the candidate valid in that buffer. The parser writes a
frame's info words before its coefficient words and offers a slot only after
every frame of it has been written.

After an rx reset the parser does not know which buffers the lanes hold, so
lane control announces every buffer that it neither holds nor has waiting at
its port. A lane reset needs no announcement. When the parser sees
lanes_reset rise it frees every buffer that it gave the lanes, and one whose
close the crossing took in that cycle, since the reset drops both. The lanes'
view of rx_reset is never reset either, so whichever of the two resets ends
first, one side acts on it.

Register bridge to lanes
------------------------

The codebook staging copy is a ram_sdp in register_bridge, written on tx_clk
and read by lane_control on dp_clk. The shadow settings are levels on tx_clk
that lane_control samples through a handshake when it accepts a slot.

======================  ====  ======  ==========================================
Signal                  Dir   Width   Meaning
======================  ====  ======  ==========================================
codebook_rd_en          out   1       dp_clk read strobe
codebook_rd_addr        out   11      16 beam + port
codebook_rd_data        in    32      I [31:16], Q [15:0], one dp_clk after
                                      the strobe
shadow_floor            in    16      tx_clk level, GROWTH_FLOOR
shadow_cutoff           in    4       tx_clk level, CUTOFF lead
shadow_noise0/1         in    32      tx_clk levels, NOISE0 and NOISE1
codebook_commit         in    1       tx_clk level, commit pending
codebook_copy_done      out   1       tx_clk pulse, copy into the lanes ended
======================  ====  ======  ==========================================

Lanes to framers and sequencer
------------------------------

Each link_framer holds two slot buffers (ebr_sdp, 3,584 x 32 bits each),
written on dp_clk and read on its sclk. Word address (8 p + l) 16 + q holds
problem p, layer l, link port q.

======================  ====  ======  ==========================================
Signal                  Dir   Width   Meaning
======================  ====  ======  ==========================================
weight_wr_en            out   1       dp_clk, one word to both framers' port
weight_wr_link          out   1       0 for ports 0 to 15, 1 for 16 to 31
weight_wr_buffer        out   1       buffer
weight_wr_addr          out   12      word address
weight_wr_data          out   32      I [31:16], Q [15:0]
slot_done_valid         out   1       tx_clk, every weight of the slot written
slot_done_ready         in    1       tx_clk
slot_done_target        out   16      target slot
slot_done_buffer        out   1       buffer holding it
buffer_return_valid     in    1       tx_clk pulse, both framers are done with
                                      a buffer
buffer_return_id        in    1       which buffer
decision_valid          out   1       tx_clk stream of decision records
decision_ready          in    1
decision_data           out   32
======================  ====  ======  ==========================================

A decision record is 17 words: word 0 holds the target slot in [31:16], the
problem in [12:8], flags in [7:4] and K in [3:0], words 1 to 8 the candidate
index of layers 0 to 7 in [7:0] (0xFF when unused) and words 9 to 16 the
gains of layers 0 to 7. The flags carry the selector's stop reason in bits
[5:4] of word 0 (flags bits 1:0) and zero above. Records of one slot can arrive in any problem order.

Sequencer to framers
--------------------

link_sequencer passes its commands to the framers through one
handshake_cross each. A slot frame command goes to both in the same cycle,
and an abort or fallback command to each as soon as its crossing is ready.
A framer registers the command it takes and acts on it in the next sclk
cycle, and it copies the fallback weights in that cycle, so they must be
still until then. A framer reports through pulse_cross when it has
finished, or dropped, the frame of a buffer.

======================  ======  ==============================================
Field                   Width   Meaning
======================  ======  ==============================================
command                 2       0 send slot frame, 1 send fallback frame,
                                2 abort then send fallback frame
target                  16      target slot in the header
buffer                  1       slot buffer (slot frames)
flags                   16      header flags
======================  ======  ==============================================

Inside a lane (dp_clk and sel_clk)
----------------------------------

Each lane is channel_rebuild, correlation_engine and zf_solver, and lanes s
and s + 2 share one greedy_selector (shared_selector, lane.rst). The
correlation engine writes a matrix store half per problem (ram_sdp, dp_clk
write, sel_clk read) and the selector hands each group to its lane's solver
through that lane's dc_fifo.

Matrix store half, 36-bit words (I [35:18], Q [17:0]):

============  ================================================================
Address       Content
============  ================================================================
0 to 1,175    R_ij for compact i <= j at i 48 - i (i - 1) / 2 + (j - i)
1,176 + i     compact candidate i: priority [15:0], exponent [20:16],
              candidate index [26:21]
============  ================================================================

Group stream, 36-bit words, with group_last on the final word:

=========  ===================================================================
Word       Content
=========  ===================================================================
0          problem [4:0], K [8:5], buffer half [9], stop reason [11:10]
           (0 eight members, 1 none eligible, 2 growth floor)
1 to K     member k: compact index [5:0], candidate index [11:6],
           exponent [16:12]
then       G upper triangle in member order (0,0), (0,1) ... (K-1,K-1),
           each entry I [35:18], Q [17:0] with the conjugate rule applied
           when the first member's compact index is the larger
=========  ===================================================================

Channel store: four banks of two halves, bank b holding ports 8b to 8b + 7
at address 8 c + (port - 8b) for compact candidate c, 34-bit words (I
[33:17], Q [16:0]). The solver reads all four banks at once, with a latency of
two dp_clk cycles, and pulses chan_release when it has copied its members'
channels, after which the rebuild can reuse the half.

The solver emits every word of its problem (8 layers x 32 ports, unused
layers zero) on a valid/ready weight stream (problem, layer, port, data) and
one 17-word decision record with target slot zero, which lane_control fills
in.

lane_control takes each lane's weight stream into a two-entry register
slice whose ready is a flip-flop, and a round robin over the four slices
writes one word per dp_clk cycle to the framer buffers, each lane in turn. A
lane's weight_ready therefore never depends on another lane's weight_valid.
A word accepted from a lane in cycle n is on weight_wr_en in cycle n + 2 at
the earliest, and it counts towards the slot's 7,168 words in the cycle
after that write. The decision records need no slice, because a lane's
decision_ready is formed from lane_control's own registers and the decision
FIFO's fill, not from any lane's valid.
