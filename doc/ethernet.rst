Ethernet port
=============

ethernet_port connects the image to the distributed unit (DU) over gigabit
RGMII. Its receive half runs on rx_clk, the PHY's receive clock: the RGMII
input registers, the receive MAC, a 4,096-byte receive ring and the request
parser, which writes candidates into the lane stores and closes slots. Its
transmit half runs on tx_clk: the register bridge, the decision builder, the
transmit MAC and the RGMII output registers. Register frames cross from
rx_clk to tx_clk through a small dual-clock FIFO, and a few settings and
counts cross through handshakes. The register map, the statuses and the counters are
given in interface.rst and the message formats in specification.rst. This
page describes how the port implements them and the rules it had to decide.

Ports
-----

Pulses last one cycle of their clock. Inputs marked "any" pass two flops on
tx_clk inside the port.

==================  ===  =======  ======  ==================================================
Port                Dir  Width    Clock   Meaning
==================  ===  =======  ======  ==================================================
rx_clk              in   1                PHY receive clock (RXC through the top-level clock
                                          buffer)
rx_reset            in   1        rx_clk  receive domain reset
tx_clk              in   1                125 MHz from the core PLL
tx_reset            in   1        tx_clk  transmit domain reset
dp_clk              in   1                read clock of the codebook staging copy
rgmii_rxd           in   4        pins    RXD from the top-level input buffers
rgmii_rx_ctl        in   1        pins    RX_CTL
rgmii_txd           out  4        pins    TXD to the top-level output buffers
rgmii_tx_ctl        out  1        pins    TX_CTL
rgmii_txc           out  1        pins    forwarded TXC
cand_wr_*           out  65       rx_clk  candidate writes, as in units.rst
cand_clear_valid    out  1        rx_clk  clear the valid flags of cand_clear_buffer
cand_clear_buffer   out  1        rx_clk
slot_close_valid    out  1        rx_clk  a closed slot is offered
slot_close_ready    in   1        rx_clk
slot_close_buffer   out  1        rx_clk
slot_close_target   out  16       rx_clk
slot_close_dropped  in   1        rx_clk  pulse, a lane reset dropped the offered slot from
                                          the close crossing (into 0x001D)
buffer_free_valid   in   1        rx_clk  pulse, the lanes released buffer_free_id or
                                          announce it free after an rx reset
buffer_free_id      in   1        rx_clk
lanes_reset         in   1        any     dp_reset of the lanes, taken into rx_clk by a
                                          synchronizer that is never reset
codebook_rd_en      in   1        dp_clk  staging copy read, data one dp_clk later
codebook_rd_addr    in   11       dp_clk  16 beam + port
codebook_rd_data    out  32       dp_clk  I [31:16], Q [15:0]
shadow_floor        out  16       tx_clk  GROWTH_FLOOR as applied per frame
shadow_cutoff       out  4        tx_clk  CUTOFF
shadow_noise0, 1    out  32       tx_clk  NOISE0 and NOISE1 as applied per frame
codebook_commit     out  1        tx_clk  commit pending, from the end of the frame that
                                          commits until codebook_copy_done
codebook_copy_done  in   1        tx_clk  pulse, the lanes have copied the codebook
decision_valid      in   1        tx_clk  decision records, 17 words each
decision_ready      out  1        tx_clk
decision_data       in   33       tx_clk  bit 32 marks a record's first word
lanes_in_reset      in   1        tx_clk  lane reset seen on tx_clk
slots_lost          in   2        tx_clk  slots the lane reset lost in the lanes (into
                                          0x001D)
current_slot        in   16       tx_clk  the link sequencer's slot number
time_seconds        in   48       tx_clk  the link sequencer's seconds (TIME)
time_slot           in   10       tx_clk  slot in second (TIME)
core_lock           in   1        any     STATUS bit 0, synchronized here
link0_lock          in   1        any     STATUS bit 1, synchronized here
link1_lock          in   1        any     STATUS bit 2, synchronized here
tim_clk_present     in   1        any     STATUS bit 3, synchronized here
reference_good      in   1        tx_clk  STATUS bit 4 and decisions flag bit 2
fallback_active     in   1        tx_clk  STATUS bit 5 and decisions flag bit 1
slot_frame_sent     in   1        tx_clk  pulse, counter 0x0018
reference_fault     in   1        tx_clk  pulse, counter 0x0019
pps_accepted        in   1        tx_clk  pulse, counter 0x001A
recovery            in   1        tx_clk  pulse, counter 0x001B
fallback_drop       in   1        tx_clk  pulse, counter 0x001C
link0_status_word   in   32       tx_clk  shown as counter 0x001E
link1_status_word   in   32       tx_clk  shown as counter 0x001F
soft_reset          out  4        tx_clk  CONTROL bits 3:0 as pulses (rx, lane, link, tim)
force_fallback      out  1        tx_clk  CONTROL bit 8
copy_running        in   1        tx_clk  the link sequencer is copying the fallback table
table_settled       out  1        tx_clk  low from the end of receiving a frame that writes
                                          FALLBACK until that frame has been applied
table_word          out  2x32     tx_clk  FALLBACK0 + q and FALLBACK1 + q, [link], in the
                                          (q + 2)th cycle of copy_running
==================  ===  =======  ======  ==================================================

The parameter VERSION sets the VERSION register. The counters 0x0010 to
0x0017 and 0x001D are counted inside the port, 0x001D from the builder's
drops, slots_lost and the dropped closes among the receive events.

The top level must read the ECP5 cell library (cells_bb.v from the Yosys
installation) as a library before the RTL, because rgmii_rx and rgmii_tx
instantiate IDDRX1F and ODDRX1F directly.

Receive path
------------

rgmii_rx samples RXD and RX_CTL with one IDDRX1F each, clocked by rx_clk.
The PHY is assumed to delay RXC internally, so both edges sample in the
middle of the bit. Q0 (rising edge, first in time) carries bits 3:0 and
RX_DV, Q1 carries bits 7:4 and RX_DV xor RX_ER. One more flop gives the MAC
a byte, a valid and an error flag per rx_clk cycle.

mac_rx waits for the line to go idle after a reset, then accepts any run of
0x55 bytes followed by 0xD5. It passes the frame through the CRC-32 and writes
it into the frame buffer as big-endian 16-bit words, so that every field of
the messages sits at an even offset. At the end of the frame it decides in
this order:

#. a receive error inside the frame, or a length (FCS included) outside 64
   to 1,518 bytes, drops the frame (0x0012),
#. a register that is not 0xDEBB20E3 after the FCS has passed through it
   counts an FCS error (0x0011),
#. a destination other than the own or the broadcast address, or an
   EtherType other than 0x88B5, drops the frame without a count,
#. a frame that found no room in the receive ring at its start is dropped
   (0x0012),
#. any other frame is committed and counted (0x0010).

Receive ring
~~~~~~~~~~~~

frame_buffer holds 4,096 bytes as 1,024 words of four bytes in two EBRs
(rtl/common/ebr_sdp), and a FIFO of 16 descriptors in distributed RAM. A
frame is written from the committed write pointer as it arrives. Only a
committed frame pushes a descriptor, its length and the word after its end,
and moves the write pointer there. Any other frame leaves the pointer where
it was and the next frame writes over it, so no byte of a dropped frame ever
reaches the parser. Committed frames therefore lie back to back, and the
frame at the head of the FIFO starts where the last released one ended.

A frame is written only when, at its start, the ring has at least 1,518
bytes free (380 words, room for the longest frame) and fewer than 16 frames
are held. Otherwise it is dropped at its end and counted in 0x0012. A frame
that grows past 1,518 bytes stops being written and is dropped the same way,
so a frame never reaches into the space of a held one. For example, full,
short and full frames at the minimum gap take 348 + 16 + 348 words. The
third starts about 100 byte times after the first has ended, while the
parser is still copying the first, and finds 660 words free.

The parser gives each 16-bit word by its offset in the frame and gets it
five cycles later. One register adds the frame's start, the EBR read has
its own output register, a fabric register selects between the two blocks,
and a last one picks the half word. A release moves the read pointer to
the end of the head frame.

Request parser
--------------

The parser takes committed frames in arrival order. It reads header words
3 to 11 (source address to count), checks them, and then handles a request
or streams a register frame into the crossing FIFO. A full request frame of
three candidates takes about 710 rx_clk cycles, half of the 1,410 byte times
it occupies on the line, so request traffic alone never fills the ring.

Header checks
~~~~~~~~~~~~~

A frame fails its header and is counted in 0x0013 when any of these holds.
The length is that of the whole frame with its FCS, and frames shorter than
64 bytes arrive padded to 64.

============  =================================================================
Type          Rule
============  =================================================================
0x01          carrier above 1, count above 3, first index plus count above 48,
              count 0 without the last-frame flag, or a length other than 64,
              482, 936 or 1,390 bytes for counts 0 to 3
0x02          count 0 or above 180, or a length other than the larger of 64
              and 28 + 8 count bytes
other         always
============  =================================================================

The reserved header byte is not checked.

Slot buffers
~~~~~~~~~~~~

Each of the two slot buffers is free, collecting, closed (offered to the
lanes) or held by the lanes. A request with target slot T, checked at the
local slot number S (current_slot, crossed into rx_clk) and the cut-off lead
D (CUTOFF), is handled by the first rule that applies:

#. T - S <= D, as a signed 16-bit difference: late, dropped and counted
   (0x0014).
#. T is the collecting slot: its candidates are written.
#. T is newer than the newest slot opened so far (signed 16-bit difference
   above zero), or nothing has been opened yet, or that newest slot is
   itself past its cut-off: the collecting slot is closed, and T opens in a
   free buffer with a cand_clear pulse. With no free buffer T is refused,
   the frame counted in 0x0015, and T becomes the newest slot so that its
   later frames are refused and counted the same way.
#. Otherwise the frame is dropped and counted in 0x0016.

The third condition of rule 3 keeps the serial compare valid after more than
32,768 slots (33 s) without a request. A frame for a refused slot still
closes the collecting slot, because the DU has moved on from it.

For an accepted frame the parser first writes one info word per candidate
(priority and beam indices), for all candidates of the frame, and then the
112 coefficient words of each candidate in subband and coefficient order. Info writes carry subband 0 and coefficient 0. After the writes, a
last-frame flag marks its carrier, and when both carriers are marked the
slot closes. The cut-off is tested between frames: when S reaches T - D for
the collecting slot T, that slot closes before the next frame is parsed.
Closed slots are offered on slot_close in the order they closed, and a
buffer held by the lanes becomes free again on buffer_free.

An announcement on buffer_free frees a buffer only when the parser counts it
as held by the lanes. For a free buffer it is a repeat and changes nothing.
A buffer that is collecting, or closed and not yet taken by the lanes, also
ignores it, because that buffer must still go to the lanes and come back
with their usual release. Lane control announces only after an rx reset
(see Resets below).

A lane reset needs no announcement. When the parser sees lanes_reset rise,
it frees every buffer that it counts as held by the lanes, and also the
buffer whose offer the crossing takes in that cycle, because the lane reset
drops both the lanes' slots and the close word in the crossing. A slot that
closes during the lane reset or the lanes' guard time after it stays
offered and goes to the lanes once they start again. For example, with slot
A in the lanes from buffer 0 and slot B collecting in buffer 1, a lane reset
frees buffer 0 at once, B closes and waits at the lanes' port, and the next
slot opens in buffer 0.

The source address of every accepted request is passed to tx_clk and becomes
the destination of the decisions frames. Until the first request, decisions
frames go to the broadcast address.

Register path
-------------

A register frame crosses as 16-bit words (header words 3 to 11, then four
words per operation), with a marker on the first word. The crossing is
ethernet_fifo, a dual-clock FIFO of 16 words built like rtl/common/dc_fifo
but with its write ready registered. The parser keeps up to eight words in
its own queue ahead of it and issues frame buffer reads only while the queue
has room, so the FIFO's ready never reaches an EBR address.

The register bridge stores the operations of a frame in a response buffer
and starts executing only when the whole frame is in. A CONTROL write that
resets the receive side therefore cannot cut its own frame short, and a
frame cut by an rx reset before it was whole is discarded without a response.
Operations run in order, one every two tx_clk cycles, and a read sees every
earlier write of the same frame. Each operation's data word is then replaced
by the read value and its reserved byte by the status, and the buffer is sent
as the response, addressed to the source of the register frame. There are
two response buffers (one EBR each), so the next register frame is received
and executed while the previous response is sent. A 180-operation frame
takes about 1,100 tx_clk cycles to receive and execute, less than the 1,488
cycles of its response on the line, so a run of long register frames sent
back to back is answered in full.

The receive ring still limits bursts. While the bridge has no free response
buffer the parser waits inside a register frame, and every frame behind it
stays in the ring. Once less than 1,518 bytes are free, the next frame is
dropped (0x0012). Twelve 180-operation register frames at the minimum gap
were all answered in the smoke bench, but the margin with request frames
mixed in has not been worked out, so the DU still waits for each register
response, as interface.rst asks.

Operations at 0x0100 to 0x01FF leave on the peripheral bus in the cycle in
which a write to the bridge's own registers would take effect, from
registers that carry nothing else (per_address and per_write_data are not
op_address and op_data). The answer comes back into a landing register four
cycles later, and every operation's write-back waits in a result stage for
it, five and six cycles after the operation's data word returns. The bus
and its cycles are in the specification's peripheral bus section.

The execution is a pipeline with no logic between a memory output and the
next register. An operation's two words return three cycles after their
read: two cycles for the EBR with its output register, and one for a fabric
register behind the select between the two buffers. The address tests that
execution needs (a FALLBACK write, an address below 0x0040, an address in
the FALLBACK tables) are made when the header word is received and stored
in three spare bits of the buffer word, so execution reads them ready-made.
A FALLBACK write takes its word saturated from a register.

The fallback table is held in LUT RAM only. A 32 x 32 LUT RAM answers
FALLBACK reads, and two 16 x 32 LUT RAMs, one per link, are read by the link
sequencer's copy. All three are written in the same cycle and share one
written mask, which a tx reset clears, so an entry reads zero until it has
been written again. While copy_running is high the bridge counts its own
read index up from 0 and registers port q of both links onto table_word in
the (q + 2)th cycle, so the index never leaves the bridge and only the
64-bit word and two control nets run to the sequencer.

A copy must never meet a frame that changes the table. The bridge notes
while it receives a frame whether any operation writes FALLBACK. Such a
frame lowers table_settled as soon as it is complete and starts executing
in the first later cycle in which copy_running is low, and the flag rises
again once the frame has been applied. The sequencer starts a copy only
while table_settled is high, so every copy reads the table as a whole frame
left it. The wait is at most one copy (19 cycles), and every frame that
writes FALLBACK starts one cycle later than other frames. In simulation the
bridge reports an error for any FALLBACK write while copy_running is high.

The read mux holds only the 16 words at 0x0000 and TIME. The counters 0x0010 to 0x001D are a
base value in LUT RAM (two copies, one for the sweep and one for reads) and
a pending count in flip-flops. A sweep visits one counter per cycle, takes
its base and pending count, restarts the pending count with the events of
that cycle and writes the sum back a cycle later. Every counter is visited
every 16 cycles, so a pending count never exceeds 16 x 15 = 240 and fits
eight bits. A read adds base, pending count and, for the counter whose sum
is in flight, the amount the sweep took, so it returns the exact count of
the cycle in which it samples, as the flip-flop counters did.

The selects of both reads are made from the header word, a cycle ahead of
the first read stage, so that stage does not hang on lookup_address and its
load. For a counter these are its address, whether it is one of the 14 and
whether it is the one in flight. A FALLBACK read takes four bits of the
written mask with the header and one of them a cycle later. The mask takes
a write only in the cycle after the next operation's header, so a read right
behind a write compares its address with that write's address instead.

Settings, the commit and the fallback table change at their operation and
read back at once, while the outputs towards the lanes follow only at the
end of the frame, and the sequencer copies the table only between frames. TIME is sampled once when a
frame starts executing. CUTOFF and the own address cross into rx_clk within
a few cycles of their operation. Reads of the codebook staging copy return
zero, because its read port belongs to the lanes.

The receive events cross as 4-bit counts that saturate at 15, which is far
more than the few events that can happen in one handshake of about ten
cycles.

Decision builder
----------------

The decision builder takes the lanes' 17-word records and stores each problem
as nine 36-bit words in one EBR: the eight gains with the low four bits of
the layer's candidate index above each, and a word with K, the flags and the
high three bits of the eight indices. Index 0xFF is kept as 0x7F. The EBR
holds two slots, because a fast lane can finish a problem of the next slot
while a slow lane is still on the current one.

A record joins the area of its target slot, or claims a free area. When both
areas collect other slots, the one that started first is dropped and counted
in 0x001D. A record whose problem number is 28 or more is dropped and counted
there too. When one area is being sent and the other collects another slot,
the record waits. A slot whose 28 problems are in is counted in 0x0017 and
queued, and decisions frames leave in the order their slots completed.

A record starts only at a word with bit 32 set. Other words in HEAD are
dropped, and a first word in the middle of a record abandons it and starts
the next, so a record cut by a reset on either side of the decision FIFO is
dropped whole. While lanes_in_reset is high the builder takes no word. A
cycle after it rises, every area still collecting is freed, and a record
taken before the edge and not yet finished is discarded. A record in FINISH
at the edge completes first, so a slot whose last record was in is still
sent.

The frame is 1,200 bytes plus FCS. Its header carries type 0x81, a sequence
number that counts decisions frames from 0 after a tx_clk reset, the target
slot, carrier 0, first index 0, count 28 and a zero reserved byte. Header
flag bit 0 is always set, bit 1 copies fallback_active and bit 2 is set when
reference_good is low, both sampled when the frame starts.

Transmit path
-------------

mac_tx sends a waiting decisions frame before a waiting register response.
It sends seven 0x55 bytes and 0xD5 while it fetches the first bytes from the
source, which answers each byte index three cycles later. The MAC registers
each byte once more before the line and the FCS, so it fetches four cycles
ahead. With each index it flags whether the byte lies in the 24-byte message
header, so that a source needs no index compare in front of its memory read.
It then sends the frame and the FCS (least significant byte first), and it
keeps at least 12 idle byte times before the next preamble. rgmii_tx
registers the byte once more and drives TXD and TX_CTL through ODDRX1F (bits
3:0 and TX_EN with the rising edge, bits 7:4 and TX_EN xor TX_ER with the
falling edge). The forwarded clock comes from an ODDRX1F with D0 = 1 and
D1 = 0, edge-aligned with the data, and the PHY is assumed to add the
transmit delay.

Crossings
---------

===========================  =====  =====  =================================
Content                      From   To     Cell
===========================  =====  =====  =================================
current_slot, CUTOFF, own    tx     rx     handshake_cross, resent
address (68 bits)                          continuously
source of the last request   rx     tx     handshake_cross, resent while
                                           valid
receive event counts         rx     tx     event_counts and handshake_cross
register frames              rx     tx     ethernet_fifo, 16 x 17 bits
rx_reset                     rx     tx     sync_bits
codebook staging copy        tx     dp     ram_sdp, written on tx_clk
===========================  =====  =====  =================================

The parser starts no frame before the first settings word has arrived after
its reset.

Resets
------

An rx reset clears the RGMII registers, the MAC, the frame buffer, the
parser and the pending event counts. Frames in the buffer are lost without a
response, and a register frame still in the crossing is discarded on both
sides. A frame whose candidates were being written is cut, but its buffer is
never offered, and it is cleared by cand_clear before it collects again.

The parser comes out of reset with no newest slot and with both slot buffers
counted as held by the lanes, because the lanes may still be rebuilding from
one of them. When lane control sees the rx reset end, it announces every
buffer that it neither holds nor has waiting at its port as a closed slot,
and a buffer that it holds comes back later with the usual release, so the
parser never clears or writes a buffer before the lanes have given it up.
A request for a new slot that arrives before the announcement finds no free
buffer and is refused (0x0015). When another rx reset begins, lane control
drops every announcement that it has not yet sent, so an old announcement
never frees a buffer that the lanes have taken since.

Each side's view of the other side's reset is never reset. If the lanes are
still in reset when the rx reset ends, lane control misses the end of the
rx reset and sends nothing, but the parser then sees lanes_reset high as it
leaves its own reset and frees both buffers itself. This is also what
happens at power-on when the lanes leave reset last.

A tx reset clears the register bridge (every register returns to its reset
value), the decision builder and the transmit MAC. A frame on the wire is
cut, so the DU sees a short frame with a bad FCS and drops it. The receive
side keeps parsing requests meanwhile and keeps the last slot number and
settings it received, and a register frame waits in the parser until the
crossing FIFO is out of reset.

Examples
--------

A request with no candidates and the last-frame flag, from the DU at
02:00:00:00:00:02 for slot 0x1F45 on carrier 1 (sequence 0x0021). It is
padded to 60 bytes before the FCS, 64 bytes in all::

     0  02 00 00 00 00 01 02 00
     8  00 00 00 02 88 b5 01 01
    16  00 21 1f 45 01 00 00 00
    24  00 00 00 00 00 00 00 00
    32  00 00 00 00 00 00 00 00
    40  00 00 00 00 00 00 00 00
    48  00 00 00 00 00 00 00 00
    56  00 00 00 00 00 0b df d9

Bytes 0 to 13 are the Ethernet header, 14 to 23 the message header (type
0x01, flags 0x01, sequence 0x0021, target slot 0x1F45, carrier 1, first index
0, count 0, reserved 0), and 60 to 63 the FCS. The frame writes no candidate.
It marks carrier 1 of slot 0x1F45 as complete, opening the slot first when
it is new.

A request with one candidate is 482 bytes. For candidate 46 on carrier 0 with
priority 0x1234, beams 3, 17, unused (0x80) and 42, and coefficient m of
subband b equal to I = 256 b + m, Q = -(256 b + m), it begins::

     0  02 00 00 00 00 01 02 00
     8  00 00 00 02 88 b5 01 00
    16  00 20 1f 45 00 2e 01 00
    24  12 34 03 11 80 2a 00 00
    32  00 00 00 01 ff ff 00 02

Its last eight bytes, 474 to 481, are 0d 07 f2 f9 a5 e2 3b 28: I = 0x0d07 and
Q = 0xf2f9 of subband 13, coefficient 7, then the FCS. The parser writes one
info word for index 46 with data 0x1234_0311_802a, then 112 coefficient
words, the first two with data 0x0000_0000_0000 and 0x0000_0001_ffff.

A register frame with four operations from the same DU (sequence 0x0102):
write FALLBACK0 port 1 with 0x80001234, read it back, read the unmapped
address 0x0009, and write the read-only ID::

    request                             response
     0  02 00 00 00 00 01 02 00          0  02 00 00 00 00 02 02 00
     8  00 00 00 02 88 b5 02 00          8  00 00 00 01 88 b5 82 00
    16  01 02 00 00 00 00 04 00         16  01 02 00 00 00 00 04 00
    24  01 00 00 41 80 00 12 34         24  01 00 00 41 80 00 12 34
    32  02 00 00 41 00 00 00 00         32  02 00 00 41 80 01 12 34
    40  02 00 00 09 00 00 00 00         40  02 02 00 09 00 00 00 00
    48  01 00 00 00 00 00 00 05         48  01 01 00 00 00 00 00 05
    56  00 00 00 00 8a 3e 59 95         56  00 00 00 00 29 fe 8d c2

The write is done (status 0) and its data echoed. The read returns
0x80011234, because the I half 0x8000 was saturated to 0x8001. The read of
0x0009 answers status 2 with zero data, and the write to ID is refused with
status 1. The response goes back to 02:00:00:00:00:02, the source of the
register frame.

Resources and timing
--------------------

The port synthesizes to 3,161 LUT4 and 299 carry cells, 6,054 flops (16 of
them standing in for the DDR cells), 48 distributed RAM cells, 9 EBRs and no
multiplier. Out of context at 167 MHz,
with its EBRs fixed at the sites that the image's floorplan gives them, the
receive half reaches 176.5, 175.9 and 184.7 MHz and the transmit half 174.3,
185.3 and 180.8 MHz on seeds 1, 2 and 3 (flow/ooc.sh). Without the fixed
EBRs the static placer does not converge on this netlist. The worst paths
are five LUTs or fewer between flops, with no memory output or long carry
chain in them. The RGMII pin timing is left to the in-context runs. The run
record in runs/ gives the paths, the counts per submodule and the changes
that led there.

Verification
------------

The smoke test in tests/unit/ethernet_port_smoke replays a receive stream
generated by make_case.py on the RGMII pins, with tx_clk 200 ppm slow against
rx_clk, and check.py compares every lane write, clear and slot offer, and
every transmitted frame, against the generator's own model of the port, with
the FCS checked by zlib. The bench stands in for lane control on the
candidate buffers. It announces every buffer that it does not hold after
each rx reset, releases the buffers it holds when the stream says so, and
counts any write or clear of a buffer that it holds as an error.

The stream holds three register frames with every status, requests of three
slots with a bad FCS, a foreign address, a header error, a late target, a
receive error, an out-of-order repeat and two refused frames, the cut-off
close of a slot, four 180-operation register frames back to back, the
register example of interface.rst, and the examples above. A register frame
resets the receive side while the lanes hold buffer 0, so the next request
must open buffer 1 and one for a newer slot must be refused. The receive
ring is tested in one collecting slot with full, short and full frames at
the minimum gap, a bad FCS in the middle of a burst at the minimum gap, and
two bursts that overfill the ring. For those, a tx reset first clears the
counters, and tx_clk is then stopped, so that the parser waits inside a
register frame and every frame behind it stays in the ring. The first burst
leaves 645 words held, so the next two frames are dropped. The second leaves
644 words, so the next frame finds 1,520 bytes free and is kept, and the two
after it are dropped. One frame of each dropped pair is a register frame
that writes GROWTH_FLOOR, which a later read shows unchanged, and the
counters read at the end show 10 frames accepted and 4 dropped. Decision
records of two slots, interleaved with stalls, close the stream.

With the DP16KD model in tests/top/models as it stands, the run fails. The
model gives an unknown read word when the other block of an ebr_sdp is
written at the same offset on the same edge, which the ring does whenever
the parser reads 2,048 bytes behind the MAC. With that check limited to a
block whose byte enables are set, the run had 3,286 lane events and 18
frames, all matching. The new cases were seen to fail on the previous
receive side (the third frame of full, short and full is lost, and buffer 0
is cleared while the lanes hold it) and on a room limit one word above or
below 644. The checker was seen to fail on a changed expected word, a
truncated log and a missing log.

The same bench, with the same model change, replayed the DU frames of the
model's short top-level case at the minimum gap, twelve 180-operation
register frames back to back included, and fed the case's decision records.
All 14 register responses and both decisions frames matched the case files
byte for byte, once the decisions frames' sequence numbers, which the cases
leave at zero, were set to 0 and 1.

It does not cover a tx reset in mid-frame, an rx reset in mid-request, the
four-state behaviour after reset, or the IDDRX1F pairing of real silicon,
which is assumed as above. The unit testbench written from the
specification, and the top-level testbench, are separate.
