Rebuild, correlation and their stores
=====================================

Each lane turns a closed slot into seven correlation matrices on dp_clk
(93.75 MHz). The candidate store holds the lane's seven subbands of both
slot buffers. For one problem, channel_rebuild reads the valid candidates of
one subband, rebuilds their 32-port channels and writes them into a half of
the channel store. correlation_engine then forms the upper triangle of R from
that half and writes it, with each candidate's info word, into the matching
half of the matrix store, which the selector reads on sel_clk. The channel
half stays held until the solver has copied its members. The selector is
shared with the lane of the same subbands on the other carrier.

A problem keeps one half index from the rebuild to the solver: the channel
half that the rebuild fills is also the matrix half that the engine writes,
and it is the buffer half of the group stream. Both stores hand their halves
out strictly in turn, so the rebuild of problem i + 1 fills one channel half
while the engine reads the other, and the selector and solver of problem i
run during the correlation of problem i + 1.

Channel rebuild
---------------

The rebuild works through the candidates in a fixed 64-cycle period each.
During the period of candidate k it reads one codebook entry per cycle, beam
slot b = cycle mod 4 at link port q = cycle / 4, and one entry feeds both
polarizations: port q takes coefficient 2b and port 16 + q coefficient
2b + 1. Each polarization has a complex MAC in the three-multiplier form on
three MULT18X18D, with the pre-sums c_re + c_im (per coefficient) and
v_re + v_im, v_im - v_re (shared by both). The sums over the four beam slots
are exact 35-bit values. A beam slot whose index has bit 7 set gets a zero
codebook entry, so it adds nothing.

The next candidate is found in the same period. At cycle 52 the lowest
remaining valid flag is taken, at cycle 55 its info row is read (beams and
priority), and in cycles 59 to 62 its four coefficient rows. A candidate
store read takes three cycles, so the info word is taken at cycle 58 and the
rows arrive in cycles 62 to 1. The read strobe and address are decoded a
cycle ahead and leave the rebuild from flip-flops. The rows rotate
one step per cycle through an eight-word LUT RAM, read at a head pointer and
written four words ahead of it, and a new row replaces the old row of the
same beam slot in the cycle of that row's last use, so the candidates follow
each other without a gap. Head and tail never share an address, so the
asynchronous read always returns a row written at least four cycles
earlier.

Every fourth cycle a raw port pair leaves the accumulators and goes into two
16 x 70-bit LUT RAMs, one per polarization, and its magnitude bits are ORed
into the candidate's running magnitude. When the last pair is in, the
exponent s = max(0, L - 16) is the bit length of the magnitude above bit 15.
The ports then leave one per cycle, the two polarizations of a port in turn,
through one arithmetic shifter pair into the channel store. A port is read
at least two cycles before the next candidate writes the same word, so one
set of words is enough.

=====================  ==============================================
Problem                Cycles from start to done
=====================  ==============================================
n = 1 to 48            64 n + 54 (3,126 at n = 48, 118 at n = 1)
n = 0                  14
=====================  ==============================================

The 54 cycles are the 12-cycle search and fetch of the first candidate, the
MAC pipeline of the last one, and its 32-cycle drain. The rebuild waits for
a free channel half before it accepts a start, and it reads the codebook
only between start and done, so lane control can copy a new codebook in
whenever busy is low.

Correlation engine
------------------

The engine walks the upper triangle row by row, entries (i, i), (i, i + 1)
and so on to (i, n - 1), eight cycles per entry. In cycle k of entry (i, j)
it reads address 8 j + k from all four banks of its channel half, word k of
h_j for ports k, 8 + k, 16 + k and 24 + k. Each bank forms one conjugate
product h_i conj(h_j) per cycle on three MULT18X18D:

    re = b_re (a_re + a_im) - a_im (b_re - b_im)
    im = b_re (a_re + a_im) - a_re (b_re + b_im)

with a = h_i from the row RAM and b = h_j from the stream. Every
pre-sum of 17-bit operands fits 18 bits. The four banks sum their eight
products exactly (38 bits), the bank sums are added in two stages to the
40-bit R_ij, and floor(R_ij / 2^22) is written as I [35:18], Q [17:0].

While the diagonal entry (i, i) streams h_i, its words are written into the
row RAM of each bank, and the diagonal is formed from the stream word alone
(a = b). The row RAM is 16 x 34 bits of LUT RAM, read at a head pointer and
written eight words ahead of it, and the later entries of the row take a
from its head, which advances by one word per cycle. The first entry of the
next row is its own diagonal, so row changes cost no cycles and only one row
per bank is held. The pointer is never aligned to a problem, because every
diagonal rewrites all eight words relative to wherever it stands.

The candidate's info word arrives in bits [35:34] of the bank 0 and bank 1
words of its diagonal entry and is written to address 1,176 + i in a cycle
in which no entry is written.

=====================  ==============================================
Problem                Cycles from take to done
=====================  ==============================================
n = 1 to 48            8 n (n + 1) / 2 + 11 (9,419 at n = 48, 19 at
                       n = 1)
n = 0                  2
=====================  ==============================================

The engine can take the next problem in the cycle after done.

Memory layouts
--------------

========================  ====================================================
Store                     Layout
========================  ====================================================
candidate store           two 3,072 x 32 ebr_sdp memories (6 EBRs each, output
                          registers on), even and odd
                          coefficients. Word address {candidate [5:0],
                          subband [2:0], slot [1:0], buffer}. Slot b holds
                          coefficient 2b in the even and 2b + 1 in the odd
                          memory, I [31:16], Q [15:0]. Subband 7, slot 0 holds
                          the beams (beam 0 in [31:24]) in the even memory and
                          the priority in the odd memory.
candidate valid flags     48 flip-flops per buffer on rx_clk
channel store             per half four banks of 512 x 36 (one EBR each). Bank
                          b holds port 8b + k of compact candidate c at address
                          8c + k, I [33:17] and Q [16:0]. Bits [35:34] of the
                          bank 0 and bank 1 words carry the info word: bits
                          4k + 2b + 1 and 4k + 2b in word k of bank b.
matrix store              per half 1,536 x 36 (3 EBRs), addresses as in
                          units.rst
codebook copy             2,048 x 32 (4 EBRs) in the rebuild, beam b port q at
                          16 b + q
========================  ====================================================

The valid flags are written on rx_clk and read on dp_clk without a
synchronizer. The rebuild samples them when it accepts a start, and the
lanes only start a problem on a buffer that the receive side has closed and
no longer writes, so the flags are steady for many cycles before they are
sampled. The clock plan gives the order of the last flag and the close.

The store registers its write port as it arrives from lane_array, then
registers it a second time. The second register holds the EBR address, the
write enables and both data words, and the decoded candidate index as
strobes: one clear strobe per buffer, a row strobe per buffer for each group
of eight candidates, and a column strobe for the index within the group.
Each flag then needs one LUT of its own value, its clear, its row strobe and
its column strobe, and the EBRs take their write port straight from
flip-flops. Before the strobes, the index went from its register through the
decoder to all 96 flags in one cycle, and on the full device that path
crossed the lane's strip (7.64 ns on the worst routed rgmii_rxc path of
commit d09841b). With the strobes alone, the next worst path ran from
write_info, which has 45 loads, through the row select into an EBR
address (8.47 ns).

Ports
-----

All ports are on dp_clk unless the table says otherwise. Every reset is
active high and asserted asynchronously (the reset_sync output). A port
that accepts a transfer is held not ready while its logic is in reset.

candidate_store
~~~~~~~~~~~~~~~

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
rx_clk, rx_reset   in   1      receive clock and its reset
cand_wr_valid      in   1      rx_clk, one write for this lane (lane_array has
                               filtered carrier and subband)
cand_wr_buffer     in   1      slot buffer
cand_wr_index      in   6      candidate index 0 to 47
cand_wr_info       in   1      1: info word, which also sets the valid flag
cand_wr_subband    in   3      the lane's own subband 0 to 6
cand_wr_coef       in   3      coefficient m 0 to 7
cand_wr_data       in   48     as in units.rst
cand_clear_valid   in   1      rx_clk, clear every valid flag of the buffer
cand_clear_buffer  in   1      buffer to clear
dp_clk             in   1      read clock
rd_en              in   1      read strobe
rd_buffer          in   1      buffer read
rd_addr            in   11     row {candidate, subband, slot}
rd_data            out  64     odd word [63:32], even word [31:0], three cycles
                               after the strobe
valid              out  96     valid flags, buffer b in [48b + 47 : 48b]
=================  ===  =====  =================================================

The store takes a write on an rx_clk edge and writes its memory word and, for
an info word, sets its valid flag two edges later. A clear taken on the same
edge as an info word acts on the edge of that word's flag and wins over it in
its own buffer. Writes are ignored while the store's copy of rx_reset is
asserted, which is from the assertion of rx_reset to the first rx_clk edge
after its release, so the store takes writes from the second edge after
rx_reset falls. When rx_reset is asserted, a write taken on either of the last
two edges loses its memory word and its flag. An rx reset leaves the valid
flags alone, so a buffer that the lanes hold stays intact. The parser clears a
buffer when it opens a slot in it.

The rebuild reads a buffer only after lane control has taken its close, and
the lane frees it only after its last rebuild is done, so no read meets a
write of the same buffer. Between the parser's last write and the first
read lie the close crossing, the settings snapshot's round trip through
tx_clk and the lane's start. In simulation the store reports any read and
write of one buffer that come within four dp_clk edges of each other, in
either order, and ``+ownership_gaps`` prints the closest approach of a run.
In the short top-level run the closest read came 2,068 dp_clk edges after a
write.

channel_rebuild
~~~~~~~~~~~~~~~

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
clk, reset         in   1      dp_clk, dp_reset
start_valid        in   1      a problem is offered
start_ready        out  1      idle, out of reset and a channel half is free
start_buffer       in   1      candidate buffer of the slot
start_subband      in   3      the lane's subband 0 to 6
start_problem      in   5      problem p, passed on to the stores
done               out  1      one-cycle pulse, the problem's last channel word
                               and its count are in the channel store
busy               out  1      from start to done, the codebook is in use
cand_rd_en         out  1      candidate store read strobe
cand_rd_buffer     out  1      buffer read
cand_rd_addr       out  11     row read
cand_rd_data       in   64     candidate store read data
cand_valid         in   96     candidate store valid flags
codebook_wr_en     in   1      codebook copy write
codebook_wr_addr   in   11     16 beam + port
codebook_wr_data   in   32     I [31:16], Q [15:0]
chan_fill_ready    in   1      the channel store's fill_ready
chan_fill_half     in   1      the channel store's fill_half
chan_wr_en         out  4      one bit per bank
chan_wr_half       out  1      half written
chan_wr_addr       out  9      8 c + k
chan_wr_data       out  136    bank b in [34b + 33 : 34b]
chan_wr_info       out  27     candidate index [26:21], exponent [20:16],
                               priority [15:0]
chan_fill_done     out  1      the half is full
chan_fill_count    out  6      n
chan_fill_problem  out  5      problem p
=================  ===  =====  =================================================

channel_store
~~~~~~~~~~~~~

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
clk, reset         in   1      dp_clk, dp_reset
fill_ready         out  1      the next half in turn is free
fill_half          out  1      that half
wr_en              in   4      write of bank b
wr_half            in   1      half written
wr_addr            in   9      8 c + k
wr_data            in   136    bank b in [34b + 33 : 34b]
wr_info            in   27     info word of candidate c, sliced into the spare
                               bits of banks 0 and 1
fill_done          in   1      the half is full, with its count and problem
fill_count         in   6      n
fill_problem       in   5      problem p
read_valid         out  1      the next half in turn is full
read_half          out  1      that half
read_count         out  6      its n
read_problem       out  5      its problem
read_take          in   1      the engine takes the half (held until released)
corr_rd_en         in   1      engine read strobe
corr_rd_half       in   1      half read
corr_rd_addr       in   9      8 j + k
corr_rd_data       out  136    four bank words, two cycles after the strobe
corr_rd_info       out  4      bits [35:34] of banks 1 and 0, same cycle
solver_rd_en       in   1      solver read strobe
solver_rd_half     in   1      half read
solver_rd_addr     in   9      8 c + k
solver_rd_data     out  136    four bank words, two cycles after the strobe
chan_release       in   1      pulse, frees the oldest taken half
drop               in   2      pulse per half, frees a taken half whose problem
                               the matrix store has dropped
=================  ===  =====  =================================================

A half being read by the engine must not be read by the solver in the same
cycle. If both name it, the engine's address is used.

correlation_engine
~~~~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
clk, reset           in   1      dp_clk, dp_reset
chan_valid           in   1      read_valid of the channel store
chan_half            in   1      read_half
chan_count           in   6      read_count
chan_problem         in   5      read_problem
chan_take            out  1      read_take, in the cycle the problem starts
chan_rd_en           out  1      corr_rd_en
chan_rd_half         out  1      corr_rd_half
chan_rd_addr         out  9      corr_rd_addr
chan_rd_data         in   136    corr_rd_data
chan_rd_info         in   4      corr_rd_info
matrix_free          in   2      half_free of the matrix store
matrix_wr_en         out  1      matrix store write
matrix_wr_half       out  1      half written, the channel half
matrix_wr_addr       out  11     entry or info address
matrix_wr_data       out  36     entry I [35:18], Q [17:0] or info word
matrix_done          out  1      pulse, every word of the half is written
matrix_done_half     out  1      its half
matrix_done_count    out  6      n
matrix_done_problem  out  5      problem p
busy                 out  1      from take to done
===================  ===  =====  ===============================================

The engine takes a problem when the channel half is full and the matrix
half with the same index is free.

matrix_store
~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
dp_clk, dp_reset     in   1      write clock and its reset
sel_clk, sel_reset   in   1      read clock and its reset
half_free            out  2      dp_clk, the half may be written
wr_en                in   1      dp_clk write
wr_half              in   1      half written
wr_addr              in   11     word address
wr_data              in   36     word
done                 in   1      dp_clk, the half is complete
done_half            in   1      its half
done_count           in   6      n
done_problem         in   5      problem p
done_floor           in   16     its growth floor, from the lane's settings
drop                 out  2      dp_clk pulse per half, a finished problem was
                                 dropped by a selector reset
problem_valid        out  1      sel_clk, a half is offered to the selector
problem_ready        in   1      the selector takes it
problem_half         out  1      its half
problem_count        out  6      n
problem_id           out  5      problem p
problem_floor        out  16     its growth floor
matrix_rd_en         in   1      sel_clk read strobe
matrix_rd_half       in   1      half read
matrix_rd_addr       in   11     word address
matrix_rd_data       out  36     word, two sel_clk cycles after the strobe
matrix_release       in   1      sel_clk pulse, the selector is done with the
                                 oldest half it took
===================  ===  =====  ===============================================

A finished half crosses to sel_clk through a handshake_cross that carries
half, count, problem and growth floor, and the release comes back through
a pulse_cross. The lane reads the floor from its dp_clk settings when the
engine reports the half done, so the selector registers sel_clk data only.
Halves are offered in the order they were finished and released in the order
they were taken.

Shared selector
---------------

Lanes s and s + 2 hold the same subbands of the two carriers and share one
greedy_selector (shared_selector). Each lane keeps its own group FIFO and
solver. A selector alone keeps the correlation pace with room to spare, so
one serves two lanes, and pairing across the carriers means that a carrier
with few candidates leaves its partner's selector nearly free.

While the selector is idle it grants the lane that offers a problem, or,
when both do, the lane it did not serve last. Only the granted matrix store
sees problem_ready. At the take the grant becomes the owner. The owner's
matrix store gets the read strobes and the release, and its read data goes
to the selector, until the next take. The release pulse comes one cycle
after the last group word is pushed and the selector is idle at least two
cycles later, so the release always reaches the store that holds the half.
The growth floor comes with the granted lane's offer and is registered at
the take.

The group header carries the problem p, and the group goes to lane s + 2
when p >= 14 and to lane s otherwise, on that lane's FIFO only, until its
last word. A full FIFO on one lane therefore holds the selector, and with it
the other lane, until the solver takes words. A lane's problems reach the
selector in order and it takes one at a time, so every store still releases
its halves in the order it handed them out.

The selector sits in its own half of the die and the group FIFOs of its two
lanes in two strips of that half, so the group stream crosses the die in
flip-flops only. The FIFO's write side registers its room (dc_fifo with
WRITE_SLACK = 5), and lane_array registers that flag again on the
selector's side, where it serves as the selector's group_ready. Each word taken on
it goes out through a register in lane_array and into an input register in
the lane, which writes it into the FIFO without a handshake. The room seen
at the selector was measured four cycles before the word that it lets out
reaches the FIFO, and four earlier words can still be on their way, so the
flag is high only while at least five words are free. The FIFO still fills
to all 64 words.

The four group FIFOs see the same two resets, so their reset synchronizers
are identical, and synthesis merged them into the one of lane 3. Logic that
used the merged flag was then named after lane 3 and the floorplan placed
it with lane 3, which is how the worst sel_clk path of the first routed
image ran from selector 0 to x = 91 to 94 and back. Each dc_fifo therefore
copies the synchronized reset of the other side into a kept flip-flop of
its own, and its pointer and flag logic reads only that copy. A flush now
starts and ends one cycle later on each side.

======================================  =================  ====================
Group handshake                         Before             Now
======================================  =================  ====================
Selector's take to the FIFO write       same cycle         2 sel_clk cycles
                                                           later
Solver's read to the selector's         Gray pointer       Gray pointer
group_ready                             crossing           crossing and 2
                                                           sel_clk cycles
group_ready high while the FIFO counts  fewer than 64      fewer than 60 words
                                        words
======================================  =================  ====================

Every group word therefore reaches the solver two sel_clk cycles (26.7 ns)
later than before. The selector's own cycle counts, which the unit testbench
measures with group_ready high, and their limits in selector.rst do not
change. The selector is held only while a FIFO counts 60 words or more,
four words sooner than before, and since a group has at most 45 words that
needs a second group waiting behind the first.

shared_selector
~~~~~~~~~~~~~~~

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
clk, reset           in   1      sel_clk, sel_reset
problem_valid        in   2      per lane (bit 0 lane s, bit 1 lane s + 2),
                                 from its matrix store
problem_ready        out  2      the granted lane's problem is taken
problem_half         in   2      per lane
problem_count        in   2x6    per lane
problem_id           in   2x5    per lane
problem_floor        in   2x16   per lane, the floor of its offered problem
matrix_rd_en         out  2      to the owner only
matrix_rd_half       out  1      to both lanes
matrix_rd_addr       out  11     to both lanes
matrix_rd_data       in   2x36   per lane, the owner's is used
matrix_release       out  2      to the owner only
group_valid          out  2      valid on the lane of the group's problem
group_ready          in   2      per lane, the registered room of its group
                                 FIFO (lane_array)
group_data           out  36     to both lanes
group_last           out  1      to both lanes
===================  ===  =====  ===============================================

The lane exports its matrix store's offer, read port and release, the floor
of the problem its store offers, and takes the group stream into its FIFO.
On the lane, group_valid writes a word without a handshake, and group_room
replaces group_ready.

Registered paths on dp_clk
--------------------------

The lane's dp_clk units sit in one strip of the die, and a handshake that
passes through two units in one cycle does not close at 125 MHz out of
context. Every interface between them, and every dp_clk output of the lane,
therefore starts at a flip-flop.

====================================  ==========================================
Signal                                Registered form
====================================  ==========================================
slot_ready (lane)                     set a cycle after the lane has become
                                      free, cleared as it takes a slot
weight_tag and the decision tag       one register, looked up from the solver's
(lane)                                problem register
weight stream (solver)                output register behind the weight queue
half_free (matrix store)              a cycle old; the engine itself passes over
                                      the half that it reports done
read_valid (channel store)            formed from the next state, exact
candidate store read (rebuild)        strobe and address decoded a cycle ahead;
                                      data through the EBR output register and
                                      a registered block select
group_ready (solver)                  a flop set from the next phase
group FIFO read (lane)                stage_open, a flop formed from the
                                      solver's group_ready_next; the stage
                                      loads the FIFO head whenever it is open
candidate period end (rebuild)        period_last, decided a cycle ahead
exponent (rebuild)                    enabled by drain_first, a flop; the
                                      length is an OR of masked one-hot bits,
                                      so synthesis finds no set term for LSR
noise (lane)                          looked up from the stage register; the
                                      solver takes it a cycle after the header
decision record start (solver)        registered, a cycle after the expansion
                                      is entered
channel copy write (solver)           enable, address and data registered
                                      behind the bank select
closed_ready (lane control)           a flag set on entering START
last-op flags (solver)                y + 1 and size - 2 held in flops, so the
                                      compares need no adder
====================================  ==========================================

The rebuild, the correlation engine and the solver each take their own
registered copy of dp_reset, kept through synthesis, so the reset net ends
at one flip-flop per unit instead of spreading across the strip. Each unit
leaves reset a cycle after the lane, and every input that it takes is
gated by its own ready, so nothing is lost in that cycle.

Resets
------

dp and sel are one reset group, the lane reset (clocks.rst). Every source of
either domain reset resets both, and both assert at once. Each domain leaves
reset three cycles of its own clock after its own request falls and six
after the other's, so the two ends can lie up to about 50 ns apart. The
rules below hold in that window as at any time.

A dp reset returns both channel halves and both matrix halves to free and
stops the rebuild and the engine at once. A release that the selector sends
for a problem it took before the dp reset is swallowed on the sel_clk side,
because the dp side may already have filled that half again.

While the selector is in reset, the matrix store returns every half that it
held or was offering to free and pulses drop for each, and the channel store
frees the same halves. A problem that finishes during the selector reset is
dropped the same way. A selector reset drops the problems of both lanes that
share it. A selector reset alone, after a release but before the solver had
received the group, would leave that channel half held, because the group is
lost in the selector's FIFO. The group rules this out, since the dp reset
that comes with it frees every half. Group words that are in the registers
between the selector and a FIFO when that FIFO is emptied by a reset of
either side are dropped with the FIFO's contents.

An rx reset does not touch the lanes' stores.

Lost slots
~~~~~~~~~~

The lanes count the slots that a lane reset loses, so that each closed slot
ends in exactly one counter (interface.rst, Counters). On tx_clk, lane_array
keeps one bit per link weight buffer tag for the slots in the lanes. A slot's
bit is set by its accepted pulse, which crosses from dp_clk on its tag's own
pulse_cross, and cleared when the link sequencer takes its done. When the
lane reset is seen on tx_clk, the bits still set give slots_lost (0, 1 or 2)
to 0x001D and are cleared. The lane reset on tx_clk (lanes_in_reset) comes
from one synchronizer, which also gates the done handshake and stops the
decision builder, so a done is either taken before the edge (0x0018 or
0x001C) or not at all (0x001D). A tag is reused only after its buffer has come back, which
follows its done, so a set and a clear of one tag never meet.

A closed slot whose close word waits in the close crossing is dropped by the
lane reset. The crossing's source pulses src_dropped when the reset clears a
transfer whose acknowledge had not come back, and that pulse is the eighth
receive event, added into 0x001D. A slot that lane control takes just
before the reset can have its acknowledge cut and then be counted by both
sides. One taken a cycle or two earlier can miss both (its accepted pulse is
cut on dp_clk, its acknowledge came back). The unit bench of the crossing
measured at most 18.5 ns between a take and a reset that still gave the
pulse.

Each decision word carries a first-word bit (bit 32 of the decision FIFO),
set by lane control's merge on a record's first word. The decision builder
starts a record only at a first word, so a record cut on either side of the
FIFO is dropped whole.

Resources and timing
--------------------

Out-of-context figures per lane, from the run records in runs/. The targets
are a third above the clocks: 125 MHz for dp_clk, 167 MHz for rx_clk and
100 MHz for sel_clk.

==================  =======  =====  ======  ===  ======  ==========================
Unit                LUT4     CCU2C  FF      EBR  MULT18  Fmax (target)
==================  =======  =====  ======  ===  ======  ==========================
candidate_store     284      0      162     12   0       dp 133.2 (125), rx 815 (167)
channel_rebuild     947 (1)  218    941     4    6       144.1 (125)
channel_store       671      0      759     8    0       154.2 (125)
correlation_engine  589 (2)  548    1,443   0    12      161.8 (125)
matrix_store        253      0      157     6    0       sel 133.8 (100), dp 230.9
                                                         (125)
lane total          2,744    766    3,462   30   18
==================  =======  =====  ======  ===  ======  ==========================

(1) plus 52 DPR16X4 for the coefficient rows and the raw ports. (2) plus 36
DPR16X4 for the rows. nextpnr counts 5,042 TRELLIS_COMB for the five units
together (rebuild 1,765, engine 2,063, stores 286, 673 and 255), against
the plan's 1,600 for the rebuild with its candidate store and 3,400 for the
engine with its stores. Fmax is in MHz, seed 1 of the static placer.

yosys 0.69 maps a ``*`` onto a MULT18X18D without the block's own
registers, so both units instantiate the block through mult18, which sets
them directly. The engine's product and late product registers are the
block's pipeline and output registers, and the rebuild's product register
is its output register. The operand registers stay in the fabric next to
their pre-adders, because with the block's input registers the row RAM
read, the operand select and the pre-adder form one path into the block's
pins, which missed 125 MHz out of context. This saves 840 flip-flops per
engine and 198 per rebuild. The engine's worst path is now the row RAM read
into an a_sum register (about 6.2 ns), and no worst path of either unit
runs through a multiplier.

Every ram_sdp whose two clocks are the same (the channel store banks and the
codebook copy) gets read-during-write bypass logic from yosys, about 60
flip-flops and 40 LUTs per memory, although no unit here ever reads a word in
the cycle it is written. A no_rw_check attribute on the memory of ram_sdp
removes it (channel store: 361 instead of 671 LUT4, 314 instead of 759
flip-flops).

Tests
-----

The lane reset has three benches of its own in ``make smoke``, each also
run on planted faults by ``make planted-resets``. tests/unit/reset_group
checks on the PLL model that every source resets dp and sel at once and that
every chain of the group leaves on the third edge of its clock after its
input falls.
tests/unit/handshake_drop sweeps a destination reset in half-cycle steps
across a take, on four clock pairs, and checks src_dropped against what the
destination took. tests/unit/decision_builder feeds records cut after every
word, on both sides of the FIFO, and raises the lane reset at every cycle of
a slot's last record while another slot collects. The slot then has its
frame exactly when its last word went in before the edge, and two later
slots complete with nothing evicted.

tests/unit/channel_rebuild_smoke/run.sh runs the whole chain, candidate
store to matrix store, on the model's eight unit problems and six random
problems on a second codebook (n = 48, 20, 3, 1 and 0, full-scale
coefficients, a candidate with all four beam slots unused, and the raw
channel 2^33 that needs exponent 18). The problems run back to back, so
rebuilds overlap correlations. Three more problems follow, and a selector
reset while the selector holds the first of them must drop exactly that
problem and let the other two through. The test checks every channel word,
exponent, matrix entry and info word and the cycle counts above, and a
second run with two planted errors must report both. The unit testbenches
of tests/unit/run.sh cover the rebuild and the engine on their own,
including a dp reset in mid-problem. ``make netlist-correlation`` and
``make netlist-rebuild`` run the engine's and the rebuild's testbenches on
their synthesized netlists, with a MULT18X18D model of our own in
tests/unit/models/ and a DP16KD model of our own in tests/unit/netlist/,
because the DP16KD of the Yosys library is a blackbox. Both pass like the
RTL runs, and they fail, as they should, with the multiplier model's
pipeline one register short (``--short-pipeline``) and, for the rebuild,
with every EBR output register turned on (``--ebr-register``).

tests/unit/candidate_store/run.sh (``make smoke-candidate_store``) drives the
store alone with random writes and clears on rx_clk and checks the valid flags
against a model in every rx_clk cycle, then reads back every word written on
dp_clk. Twenty rx resets fall at random points of a cycle while writes are in
flight, twelve of them with writes offered during the reset too. After each
one the bench offers a write in the first cycle after the release, which must
be ignored, and one in the second, which must be taken. The run takes about
18,000 writes and checks about 90,000 flag vectors and 60,000 words. It fails
with ``--bad``, which flips one flag of the model, with ``--collide``, which
reads a buffer while it is written and must stop on the ownership check, and
on three other stores:
the one before the strobes, whose flags follow a write one cycle earlier, the
one with the strobes but without the registered EBR port, which writes a word
that an rx reset one cycle later should have dropped, and a copy whose write
register takes rx_reset in place of the lane's copy, which takes the write in
the first cycle.

Not covered: a dp reset while the selector holds a problem (the swallowed
release), a selector reset in the window after a release, and drifting
clocks between the two sides of a store.
