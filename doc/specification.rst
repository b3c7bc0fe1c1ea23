Scheduler-precoder image: specification
=======================================

The image runs on an LFE5U-85F, speed grade 7, in the CABGA554 package. Each
1 ms slot the distributed unit (DU) sends up to 48 candidates per carrier over
gigabit RGMII. The image solves 28 subband problems (two carriers of 14
subbands), returns the chosen groups to the DU in one decisions frame, and
sends the power-normalized zero-forcing weights of the slot on two LVDS links,
one per 16-port beamforming device. Slot timing follows the timing endpoint's
125 MHz clock, PPS and seconds line. When that reference is lost both links
hold a marked single-beam fallback.

This page fixes the formats that every unit, the model and the testbenches
share. The arithmetic of the selector and the solver is in
arithmetic.rst, the ports and registers in interface.rst, pins in
pinout.rst and clocks in clocks.rst.

Sizes
-----

========================  =====  ==========================================
Quantity                  Value  Note
========================  =====  ==========================================
Carriers                  2      c = 0, 1
Subbands per carrier      14     b = 0 to 13
Problems per slot         28     p = 14 c + b
Lanes                     4      lane L owns carrier L / 2, subbands
                                 7 (L mod 2) to 7 (L mod 2) + 6
Candidates per carrier    48     index 0 to 47
Ports                     32     ports 0 to 15 polarization 0 (link 0),
                                 16 to 31 polarization 1 (link 1)
Group size                8      layers 0 to 7
Codebook                  128    beams of 16 ports, 7-bit index
Slot                      1 ms   125,000 tim_clk cycles, 1,000 per second
========================  =====  ==========================================

Number formats
--------------

All integers are two's complement unless called unsigned. "Floor shift" means
an arithmetic right shift, which rounds towards minus infinity. No step rounds
to nearest.

========================  ==========================================  ========
Quantity                  Format                                      Bits
========================  ==========================================  ========
Coefficient c             signed I and Q                              16 + 16
Beam vector entry v       signed I and Q                              16 + 16
Priority                  unsigned                                    16
Beam index                bit 7 clear: index 0 to 127; bit 7 set:     8
                          beam slot unused, contributes zero
Rebuilt channel h         signed I and Q, per-candidate exponent s    17 + 17
Channel exponent s        unsigned, 0 to 18                           5
Correlation entry R       signed I and Q, floor(R_exact / 2^22)       18 + 18
Weight                    signed I and Q, saturated to +/-32,767      16 + 16
========================  ==========================================  ========

Channel rebuild
~~~~~~~~~~~~~~~

A candidate's eight coefficients of one subband are ordered m = 0 to 7, with
beam slot m >> 1 and polarization m & 1. For port n = 16 pol + q the raw
channel is

    x[n] = sum over beam slots b of c[2b + pol] * v[beam_b][q]

computed exactly (35-bit I and Q, because four full-scale negative
products reach 2^33). Beam slots whose index has bit 7 set are
left out of the sum. The exponent is

    s = max(0, L - 16),  L = max over the 64 components x of bitlen(x XOR (x >> 63))

where bitlen(0) = 0, and the stored channel is h[n] = x[n] >> s (floor shift)
on each component. Every stored component then lies in [-65,536, 65,535]
without saturation. The true channel is h * 2^s.

Correlation
~~~~~~~~~~~

The candidates of a problem are the valid candidates of its carrier, taken in
increasing index order and numbered 0 to n - 1 (compact order). For compact
indices i <= j the engine forms R_ij = sum over n of h_i[n] * conj(h_j[n])
exactly (40-bit) and stores floor(R_ij / 2^22) on each component as an 18-bit
value. Because every component of h is below 2^16 in magnitude, every stored value fits 18 bits without
saturation. The lower triangle is defined as the conjugate of the stored upper
entry (stored I, negated stored Q). Stored diagonal entries have Q = 0.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

Both the selector and the solver use one definition. For an unsigned x > 0 let
b = bitlen(x) - 1 and a = floor((33 - b) / 2), so that z = x * 4^a (a left
shift by 2a, or a floor shift by -2a when a < 0) lies in [2^32, 2^34). Then

    y0 = SEED[(z >> 27) - 32]          (96 entries, unsigned, Q1.17)
    sq = (y0 * y0) >> 17
    t  = (sq * (z >> 16)) >> 16
    h  = (3 * 2^17 - t) >> 1
    y1 = min(2^17, (y0 * h) >> 17)

and rsqrt(x) is approximated by y1 * 2^(a - 33). The result is the pair
(y1, a). SEED[k] = floor(2^17 / sqrt((k + 32.5) / 32) + 0.5) for k = 0 to 95.
The table is written by model/gen_tables.py into rtl/rsqrt_seed.mem.

Greedy selector
~~~~~~~~~~~~~~~

The selector holds for each compact candidate i its residual energy e_i
(unsigned, Q.8, initially R_ii << 8) and the factor row r_i[0..7] (signed I
and Q, 18 bits each, Q.8). Iteration k = 0 to 7, with S the members chosen so
far:

1. A candidate is eligible when it is valid, not in S, its priority is
   nonzero and e_i > 0. With P = priority * e_i and B = bitlen(P), the score
   key is ((B + 2 s_i) << 23) | (M & 0x7FFFFF), where M holds the top 24 bits
   of P (P >> (B - 24) when B >= 24, else P << (24 - B)). The largest key wins
   and a tie goes to the lowest compact index. With no eligible candidate the
   growth stops.
2. The growth also stops, without adding the winner w, when
   (e_w << 8) < F * R_ww, where F is the 16-bit growth floor (Q0.16).
3. Otherwise w joins S as member k. With (y1, a) = rsqrt(e_w), every valid
   candidate i outside S forms

       num_i = (R_iw << 16) - sum over j < k of r_i[j] * conj(r_w[j])
       r_i[k] = sat18((num_i * y1) >> (37 - a))     (each component)
       e_i = max(0, e_i - ((re(r_i[k])^2 + im(r_i[k])^2) >> 8))

   where sat18 saturates to +/-131,071.
4. Growth stops after eight members.

The selector passes on K, the members in order of choice with their compact
index, candidate index and exponent, and G = R[S, S] in member order.

Zero-forcing solver
~~~~~~~~~~~~~~~~~~~

The solver factors G, forms the inverse and expands the weights at 32 ports
from the members' stored channels. Its exact steps, widths and the format of
the per-layer gain are given in arithmetic.rst. A layer at or above K is
all zeros. Every weight component is saturated to +/-32,767, so 0x8000 never
appears in a weight word.

Ethernet messages
-----------------

Frames are untagged Ethernet II frames with EtherType 0x88B5. All multi-byte
fields are big-endian. The message header follows the EtherType:

======  =====  =============================================================
Offset  Bytes  Field
======  =====  =============================================================
0       1      Message type
1       1      Flags (bit 0: last frame of this carrier for this slot)
2       2      Sequence number
4       2      Target slot (low 16 bits of the slot number)
6       1      Carrier (0 or 1)
7       1      First candidate index
8       1      Candidate count, or operation count for register frames
9       1      Reserved, zero
======  =====  =============================================================

========  ====================  ===============================
Type      Direction             Body
========  ====================  ===============================
0x01      DU to image           Candidates (request)
0x02      DU to image           Register operations
0x81      image to DU           Decisions of one slot
0x82      image to DU           Register response
========  ====================  ===============================

A candidate is 454 bytes: priority (2), beam indices 0 to 3 (1 each), then for
subband 0 to 13 the coefficients m = 0 to 7, each as I (2) then Q (2). A
request frame carries one to three candidates with consecutive indices. A
full slot is 16 request frames per carrier of 1,390 bytes each (FCS
included), 32 frames and 45 kB, which is 0.36 ms of the gigabit line with
preamble and inter-frame gap.

A register operation is 8 bytes: opcode (1: 0x01 write, 0x02 read), status
(1, zero in requests), word address (2), data (4). A register frame carries 1
to 180 operations, executed in order once the frame's FCS has been found
good. The response echoes the header with type 0x82 and every operation, with
read data filled in and each operation's status byte set: 0 done, 1 refused,
2 unmapped address, 3 unknown opcode. interface.rst gives which writes are
refused.

A frame body may be longer than its header requires only by the padding that
brings a short frame up to the 64-byte minimum. Requests with a count of zero
and register frames of up to four operations are padded in this way.

A register response goes to the source of its register frame, and decisions
frames go to the source of the last request whose candidates were written,
or to the broadcast address before the first. The image sends from its own
address in MAC_HIGH and MAC_LOW (reset value 02:00:00:00:00:01), and accepts
frames sent to its own address or to the broadcast address.

The decisions frame (type 0x81) carries the target slot and, for p = 0 to 27,
a 42-byte problem record: K (1), flags (1), the candidate indices of layers 0
to 7 (8, 0xFF for an unused layer) and the gains of layers 0 to 7 (4 each, as
defined in arithmetic.rst).

Link frames
-----------

Each link sends one 16-bit word per sclk cycle (125 MHz) on four data pairs.
Bit 4d + t of a word goes out on data pair d as the t-th bit in time. Words
are sent in this order:

=============  ===========  ===============================================
Part           Words        Content
=============  ===========  ===============================================
Sync           2            0x1ACF, 0xFC1D
Header         4            target slot; frame sequence (the first frame
                            after the framer's reset carries 1); flags;
                            payload length in words
Payload        length       weights, each as I then Q
CRC            2            CRC-32 high half, low half
=============  ===========  ===============================================

Between frames the link sends the idle word 0x0000. The CRC is the IEEE
802.3 CRC-32 (as zlib.crc32) over the header and payload words, each word
taken high byte first. Header flags: bit 0 fallback, bit 1 reference fault,
bit 2 cancel queued frames.

A slot frame carries 7,168 payload words: for p = 0 to 27, layer l = 0 to 7,
link port q = 0 to 15, the I word then the Q word. Link 0 carries ports 0 to
15 and link 1 ports 16 to 31. With sync, header and CRC the slot frame is
7,176 words, or 57.4 us.

A fallback frame carries 32 payload words, the 16 weights of the fallback
beam of that link, with flags fallback and cancel set. It carries the
sequencer's current slot number in its target slot word (the slot that its
boundary begins, or the slot in which a fault, force or link reset commands
it, and 0 after reset until the first boundary). The device applies it at
once and drops any slot frame it has queued. The fallback frame that
follows a reference fault is sent twice, back to back, so that one bit error
cannot hide the mark. The first copy always goes out whole, because the
framer takes no command from an abort until the first copy's last payload
word. A fallback command that comes meanwhile takes the place of the second
copy, which then carries that command's target slot, flags and weights, and
an abort that comes meanwhile starts a new pair after the first copy. A
fallback command that comes during the second copy aborts it, and its own
frame follows.

While a frame's payload is being sent the word 0x8000 marks an abort: the
receiver drops the frame and hunts for sync. The abort word is sent twice. A
frame is aborted only in its payload. A header in progress is finished first
and a CRC in progress is let finish. A framer leaving reset sends the abort
word twice before its first sync, so a device that was receiving a payload
when the reset came drops it.

Link status
-----------

Each beamforming device reports its own health on the status pair of its
link. The format below is assumed, because the device's real format is a
board fact not yet known. Only the status receiver and the link status unit
depend on it.

Line and word
~~~~~~~~~~~~~

The line idles high. A word is a start bit (low), 16 data bits with the
least significant first and a stop bit (high), at 1 Mb/s, so a word takes
18 us on the line. The device sends one word every 100 us, +/-10 %, from
its own power-up on, whatever its state. The image oversamples the line on
the link's sclk (125 cycles a bit), starts a word at a falling edge and
takes each bit at its middle.

==========  ==============  ===============================================
Bits        Field           Meaning
==========  ==============  ===============================================
1:0         state           0 booting, 1 ready, 2 fault, 3 reserved (taken
                            as fault)
2           link error      the device saw a link frame with a bad CRC, or
                            lost word sync, since its previous word
3           not applied     the weights of a slot frame were not applied
                            since the previous word (the frame was aborted,
                            failed its CRC or came after its target slot
                            began)
4           PLL alarm       the device's PLL is unlocked now
5           temperature     the device is over temperature now
6           reserved        sent as 0, ignored
7           parity          set so that the 16 bits hold an odd number of
                            ones
15:8        echo            low byte of the target slot of the last frame,
                            slot or fallback, that the device applied
==========  ==============  ===============================================

Odd parity makes both stuck patterns invalid: a line held low never shows a
stop bit, and 0xFFFF holds an even number of ones. Bits 2 and 3 report
events since the previous word, so a lost word can lose one. Bits 4 and 5
and the state are levels.

A word is one of three kinds:

=============  ==========================================================
Kind           Test
=============  ==========================================================
valid          stop bit high and odd parity
parity error   stop bit high and even parity
framing error  stop bit low
=============  ==========================================================

Only a valid word changes the link's state, fault flag or silence timer. Every
word with a stop bit high, valid or not, is the "last good word" of
registers 0x001E and 0x001F, which keep their earlier meaning.

Status lost
~~~~~~~~~~~

The image counts tx_clk cycles since the last valid word of each link, from
the end of the tx_clk reset. When the count reaches 43,750 cycles (350 us)
the link's status is lost, and the next valid word ends the loss. After a
reset of its sclk the receiver takes no start bit until the line has been
high for 20 bit times, so a word that the reset cut is never misread. At the
slowest interval (110 us) two words in a row can go missing without a loss,
and the third missing word raises it. A link whose sclk is in reset (a link
reset, or its PLL unlocked) receives nothing, so its status is lost after
350 us as well. The first 350 us after a tx_clk reset show no loss and
state 0 (booting), because no word has yet been seen.

Device fault
~~~~~~~~~~~~

A link's device is in fault from a valid word with state 2 or 3 up to the
next valid word with state 0 or 1. The fault and the loss are independent,
so a device that reported a fault and then fell silent shows both.

What the image does
~~~~~~~~~~~~~~~~~~~

A fault or a loss changes no weight. The link sequencer keeps sending slot
frames, and fallback frames when the reference calls for them, to both
links exactly as before, because the DU owns the decision whether to keep
using a beamforming device. The image reports it in three places:

* The decisions frame's header flags carry a fault bit and a loss bit per
  link, sampled when the frame starts. A decisions frame goes out every
  slot that carries traffic, so the DU sees a change within one slot and
  one decisions frame (9.8 us) of the flag. A fault flag is set within
  0.1 us of the middle of the valid word's stop bit, and a loss flag
  exactly 43,750 tx_clk cycles after the cycle that took the last valid
  word.
* The link status registers at 0x0120 to 0x012F hold the state, sticky
  event flags and counters of each link (interface.rst).
* led[0], the heartbeat, blinks four times faster while either link shows
  a fault or a loss.

A DU that wants the links in fallback while a device is faulty sets
CONTROL bit 8 (force fallback).

Slot timing
-----------

The pps_utc line idles low. A PPS is a one (pps_high), a zero (pps_low) and 48
bits of seconds, one bit per tim_clk cycle, most significant bit first (the
bit order is assumed). The slot number is seconds * 1,000 + slot in second.
Slot boundaries are 125,000 tim_clk cycles apart and the cycle of the
pps_high bit starts slot 0 of the second that its seconds word names.

While locked, a PPS is accepted only within +/-2 tim_clk cycles of its
expected cycle and only with a seconds word one above the last. A missing,
early, late or glitched PPS, or a wrong seconds word, is a reference fault,
and so is the loss of tim_clk (no toggle of a divided tim_clk for 1 us on
tx_clk). Either is flagged within 10 us. The slot phase never moves outside
recovery.

A PPS is a recovery candidate when it is well formed and its pps_high comes at
least one slot (125,000 tim_clk cycles) after the end of the tim domain reset
and at least one slot after the cycle in which the last reference fault
dropped the lock. A missing PPS drops the lock 3 cycles after the expected
pps_high, so a pulse less than 125,003 cycles late is not a candidate. It
raises no further fault and leaves the slot phase as it was, and recovery
waits for the next pulse. After a loss the image keeps counting seconds on the
board oscillator. A candidate is accepted when its seconds word equals that
count rounded to the nearest second, within round(outage in seconds x 100e-6)
seconds, or when it is the second of two consecutive candidates 125,000,000
+/- 2 tim_clk cycles apart whose words differ by exactly one. After power-on
only the second rule can lock. On acceptance the seconds counter is loaded
from the word, the slot counters realign at that PPS, and both links leave
fallback at the next slot boundary.

Resets of one domain
--------------------

A reset of one domain stops that domain's work at once. The crossings around
it hold their ports not ready until both sides are out of reset and then
start empty. dp and sel form one reset group. A reset of either from any
source (CONTROL bit 1, a core PLL loss, the board reset, or either domain's
synchronizer alone) resets both, and we call it a lane reset.

=========  ==================================================================
Domain     Effect on traffic in flight
=========  ==================================================================
rx         The frame being received and the ring are dropped. The buffer that
           was collecting has its valid flags cleared and becomes free, and
           so does a closed buffer that the lanes have not yet accepted.
           Slots already handed to the lanes are not affected, and their
           buffers stay the lanes' until the lanes release them.
tx         Frames being sent on RGMII are cut, so the PHY sees a short frame
           with a bad FCS. Register writes take their reset values. A commit
           that was pending stays pending in the lanes' view until the lanes
           are next sampled. A decision record cut in the crossing is
           dropped, and the decision builder takes the next record whole.
dp, sel    The slots in the lanes are lost whole, with no decisions frame and
           no link frame, and each is counted once in 0x001D, as is a closed
           slot that the reset drops from the lanes' port. Decision records
           of the lost slots are dropped, and so is a record cut in the
           crossing. A codebook copy in progress restarts from word 0 at the
           next acceptance, because the commit stays pending until the copy
           ends. The lanes write no link buffer until a guard time of
           20,000 dp_clk cycles (213 us, longer than two frames) has passed,
           so frames queued before the reset go out whole. The guard time
           holds back only these link buffer writes. The receive side frees
           the candidate buffers of the lost slots as soon as it sees the
           lane reset begin, and takes requests as soon as it is out of its
           own reset (a request 30 us after power-on is taken and decided).
           A slot that closes during the reset or the guard time stays
           offered and goes to the lanes when they start. After an rx reset
           every candidate buffer that the lanes do not hold is announced
           free to the receive side, which ignores an announcement for a
           buffer it already holds.
tim        Slot counting stops and the reference is flagged lost. Recovery
           follows the rules above once tim_clk and PPS are good.
sclk       The link stops sending. On leaving reset it sends the abort word
           twice, then idle, and sends the next commanded frame whole. A
           reset of either link takes both links out of normal mode, as a
           reference fault does but without the reference fault flag. The
           other link's frame in flight is aborted at once, except the
           first copy of a fallback pair, which ends first. Each link then
           sends the fallback frame twice, the reset link as soon as it
           leaves reset. The slot frame that the reset cut is not sent
           again. Weights return at the first slot boundary after the reset
           at which the reference is good.
=========  ==================================================================

Two orders at a lane reset do not follow the dp, sel row. A slot whose 28
decision records had all reached the decision builder before the reset has
its decisions frame sent, because the records of a problem leave the solver
while its weights are still being expanded, and the slot is still counted in
0x001D. The opposite order also occurs: while the MAC is busy, a slot's done
can reach the link sequencer before its last record has passed the decision
FIFO. A lane reset in that window (10 to 20 us) sends the slot frame with no
decisions frame, and the slot is counted in 0x0018 only.

Registers
---------

Registers are 32-bit words at 16-bit word addresses, reached through register
frames. "Shadow" registers are sampled by the lanes when they accept a closed
slot, so every problem of one slot uses one set of values.

==============  ===================  ====  ==============================================
Address         Name                 Kind  Content
==============  ===================  ====  ==============================================
0x0000          ID                   RO    0x4D494D4F
0x0001          VERSION              RO    image version, bit 31 set in the fallback image
0x0002          CONTROL              RW    bit 0 rx reset, bit 1 lane reset, bit 2 link
                                           reset, bit 3 tim reset, bit 4 flash reset
                                           (self-clearing pulses); bit 8 force fallback
0x0003          STATUS               RO    bit 0 core PLL lock, bit 1 and 2 link PLL
                                           locks, bit 3 tim_clk present, bit 4 reference
                                           good, bit 5 fallback active, bit 6 codebook copy
                                           pending
0x0004          GROWTH_FLOOR         RW    shadow, [15:0] F (Q0.16), reset value 0x0400
0x0005          CUTOFF               RW    [3:0] lead in slots, 1 to 15 (default 2),
                                           applies at once; a write of 0 is refused
0x0006          NOISE0               RW    shadow, carrier 0 noise (format in arithmetic)
0x0007          NOISE1               RW    shadow, carrier 1 noise
0x0008          CODEBOOK_COMMIT      RW    write bit 0 = 1 to commit the staging copy;
                                           reads bit 0 = commit pending or copying
0x000A          MAC_HIGH             RW    [15:0] own MAC address bytes 0 and 1
0x000B          MAC_LOW              RW    own MAC address bytes 2 to 5
0x0010-0x001F   COUNTERS             RO    event counters, listed in the interface
0x0020-0x0022   TIME                 RO    seconds high, seconds low, slot in second
0x0040-0x004F   FALLBACK0            RW    link 0 fallback weights, port 0 to 15,
                                           each half saturated to +/-32,767 on write
0x0050-0x005F   FALLBACK1            RW    link 1 fallback weights, port 0 to 15
0x0100-0x010F   FLASH                RW    flash updater, in the flash update section
0x0110-0x0112   PHY management       RW    MDIO command, MDIO data, PHY control
0x0120-0x012F   LINK_STATUS          RO    link status window, eight words per link; EVENTS
                                           is write 1 to clear
0x1000-0x17FF   CODEBOOK             WO    staging copy, beam b port q at 0x1000 + 16 b + q,
                                           I in [31:16], Q in [15:0]; reads return zero
==============  ===================  ====  ==============================================

A write to the codebook staging copy between a commit and the end of the copy
into the lanes is refused and answered with status 1 in that operation's
status byte. The copy takes place when the lanes accept the next closed
slot, so that slot and every later one use the new codebook.

Request rules
-------------

The receive side keeps two slot buffers. A buffer is free, collecting one
target slot, closed (waiting for the lanes) or owned by the lanes. At most one
buffer collects at a time. Slot numbers are compared as 16-bit serial numbers.

* A frame with a bad FCS is dropped before any of its bytes reach a lane
  store or a register, because whole frames are held in a 4,096-byte receive
  ring until their FCS has been checked. The ring keeps a descriptor per
  frame, so short and long frames can follow each other at line rate. A
  frame that would leave less than 1,518 bytes free, or that grows past
  1,518 bytes, is dropped and counted.
* A request with carrier above 1, a count above 3, first index plus count
  above 48, or a length that does not match its count is dropped and counted.
  A count of zero is allowed only with the last-frame flag set.
* A request for the collecting slot is written into its buffer. A candidate
  sent twice takes the later frame's data.
* A request for a newer slot closes the collecting slot and opens the new one
  in a free buffer. When no buffer is free the new slot is refused whole and
  counted, and so are its later frames.
* A request for a slot that is older than or equal to the newest slot already
  opened, other than the collecting one, is refused and counted.
* A request that arrives when the local slot number is at or past its target
  slot minus the cut-off lead is late, refused and counted. At that same
  moment a collecting slot is closed. The local slot number is the link
  sequencer's, passed from tx_clk to rx_clk through a handshake_cross.
* A slot closes when the last-frame flags of both carriers have arrived.
* Candidates with zero priority are never chosen. With fewer than eight
  eligible candidates the group is smaller, and with none K is zero and the
  problem's weights are zero.

Errors and limits
-----------------

The request rules above decide what happens to each frame. This table adds
what is counted and what the DU sees, with the counters of interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Case
     - Counted
     - What the DU sees
   * - Count above 3, or first index plus count above 48
     - 0x0013
     - The whole frame is dropped, including candidates that would fit.
       They are absent from the slot and never appear in its decisions.
   * - FCS error
     - 0x0011
     - The frame's candidates are absent. A register frame gets no
       response. A lost last frame leaves the slot to close at its cut-off
       or on the first request for a newer slot.
   * - Missing last-frame flag
     - by its cause
     - The slot closes at its cut-off, or earlier on the first request for
       a newer slot, and is computed with what arrived. The closure is not
       counted, but a flag lost on the way is counted as its frame's FCS
       error, drop, header error or late request. The decisions frame comes
       later than usual.
   * - Carrier with no candidates
     -
     - The DU must still send a count-zero frame with the last-frame flag
       for it, or the slot waits for its cut-off. The carrier's 14 problems
       return K = 0.
   * - Late request
     - 0x0014
     - The frame is dropped. A slot with no frame in time never opens and
       gets no decisions frame and no slot frame.
   * - Candidate sent twice in the collecting slot
     -
     - The later data is used.
   * - Duplicated or out-of-order slot
     - 0x0016 per frame
     - Frames for a slot older than or equal to the newest opened, other
       than the collecting one, are dropped, including retransmissions of a
       slot that has already closed.
   * - Third slot while two are held
     - 0x0015 per frame
     - Its first frame closes the collecting slot, which is computed. The
       new slot is refused whole, even if a buffer frees meanwhile, and
       gets no decisions frame.
   * - Zero priorities
     -
     - Such candidates are never chosen.
   * - Fewer than eight eligible candidates
     -
     - K is smaller and the record's stop reason is 1 (2 when the growth
       floor stopped it). Unused layers have index 0xFF, gain 0 and zero
       weights, and with no eligible candidate K = 0.
   * - Finished slot whose target slot has begun, or finished in fallback
     - 0x001C
     - The decisions frame is sent, the weights are not.
   * - Frame longer than 1,518 bytes, or no room in the receive ring
     - 0x0012
     - The frame is dropped as if it had not been sent.

Units
-----

Ethernet port (ethernet_port). RGMII comes in through IDDRX1F flops on
rx_clk. The receive MAC finds the start of frame, checks the FCS and the
length, and keeps only frames for its own or the broadcast address with
EtherType 0x88B5. It writes every frame into the receive ring as it arrives
and commits it only at its end, once the frame is known to be good. The
transmit MAC on tx_clk sends the decisions frames and the register
responses, decisions first, through ODDRX1F flops. The slot number, the
cut-off lead and the own address are resent into rx_clk continuously through
a handshake crossing, so either side recovers from a reset by itself.

Request parser and receive ring (request_parser, frame_buffer). The ring
holds whole frames until their FCS is known. The parser takes one frame at a
time in arrival order, checks its header and applies the request rules over
the two slot buffers. It writes a request's info words first and its
coefficients after, reading one 16-bit word per rx_clk cycle, so a frame of
three candidates takes about 700 cycles. Register frames go word by word
into a dual-clock FIFO to the register bridge, and frames behind one wait
until the bridge has taken it. Slots are offered to the lanes in the order
in which they closed. The ring holds 4,096 bytes in two EBRs with a
16-entry descriptor FIFO (ethernet.rst).

Register bridge (register_bridge). On tx_clk, the bridge receives a whole
register frame into its response buffer (one EBR), runs its operations in
order, two cycles each, writes read data and status back into the same
buffer and hands it to the transmit MAC as the response. Operations at
0x0100 to 0x01FF go to the board units over the peripheral bus (PHY
management). It holds every
register, the counters, the fallback table and the codebook staging copy
(four EBRs), which lane control reads on dp_clk.

Lane control (lane_control). On dp_clk, lane control accepts a closed slot
when every lane can start one, a framer weight buffer is free and the
snapshot of the settings has come back from tx_clk. When the snapshot
carries a pending commit, it first copies the staging codebook into the four
lane codebooks (2,048 cycles). It then starts the lanes together with the
slot's settings and a tag that names the framer buffer the slot will fill.
It merges the lanes' weight words into the framers' buffers and their
decision records into one stream, frees the candidate buffer once every lane
has rebuilt its last problem, and reports the slot done to the link
sequencer when all 28 problems are written. Two slots can be in the lanes at
once. After a reset it writes no framer buffer until a guard time has
passed.

Channel rebuild (channel_rebuild, candidate_store, lane.rst). For each valid candidate the rebuild reads
the 16 entries of each of its four beams from its own codebook copy, one
read per cycle feeding both polarizations, and forms the 32 ports on six
multipliers (two complex MACs per cycle in the three-multiplier form). It
then finds the candidate's exponent and writes the 17-bit channel into one
half of the channel store. It holds the lane's slice of both candidate
buffers (2 x 6 EBRs) and its codebook copy (4 EBRs).

Correlation engine (correlation_engine, channel_store, matrix_store,
lane.rst). The engine works row by row over the
upper triangle of R. The channel store is banked by port, four banks of
eight ports. Row i's words are held in registers while h_j streams through
each bank's one read port, so each bank does eight complex MACs per entry and
one entry leaves every eight cycles, four complex MACs per cycle on 12
multipliers. Entries and the candidates' priority, exponent and index go
into a matrix store half, written on dp_clk and read on sel_clk.

Greedy selector (greedy_selector, shared_selector, selector.rst). Lanes s and
s + 2, which hold the same subbands of the two carriers, share one selector.
It takes their problems in turn, the lane not served last first when both
offer one, and sends each group back on the stream of the lane that owns its
problem. On sel_clk, the selector loads a problem from the matrix store half
and runs the growth of the specification. Each iteration
takes the best score key, checks the growth floor, computes the reciprocal
square root of the winner's residual and runs an update pass in which three
multiplier lanes form r_i[k], the new residual and the score of every other
candidate. The next winner is known when the last score of a pass has been
compared. The group goes back to its lane's solver on dp_clk through a
small dual-clock FIFO.

Zero-forcing solver (zf_solver, solver.rst). On dp_clk, the solver copies the members' channels into
its own memory, which frees the channel store half for the next rebuild, and
runs the steps of arithmetic.rst as a fixed sequence of phases on one
complex multiply-accumulate pipeline of four multipliers. The reciprocal
square roots borrow one of them. The expansion streams the 256 weight words
of the problem, and the decision record leaves while it runs.

Link sequencer (link_sequencer). On tx_clk, the sequencer owns the link slot
clock. It follows the slot ticks of slot timing while the reference is good
and runs on a flywheel of 125,000 cycles otherwise. It gives both framers
each slot frame command in the same cycle, so the two links change on the
same slot. A finished slot goes out as a slot frame at once, unless fallback
is active or its target slot has begun, and then it is dropped. A reference
fault, a forced fallback or a reset of either link takes it out of normal
mode. It then commands an abort and the fallback frame on each link as soon
as that link's command crossing can take them, so a link in reset never
holds back the other link's abort, and a link in reset is owed both until
it leaves reset. Every slot boundary in fallback repeats the fallback frame.
It leaves fallback at the first slot boundary at which the reference is
good, no fallback is forced and both links are out of reset, and returns a
weight buffer to lane control once both framers are done with it. Each
finished slot is counted once, in 0x0018 when its frame is commanded or in
0x001C when it is dropped. A frame that an abort cuts stays counted in
0x0018, so 0x0018 + 0x001C follows 0x0017 (slots decided), apart from
slots still in the lanes or cut by a lane reset.

Link framers (link_framer, link_phy, status_receiver). Each link has its own
framer on its own sclk, with two slot buffers of 3,584 x 32 bits (seven EBRs
each) written on dp_clk. The framer builds the sync, header, payload and CRC
words of the link frames, ends a payload with the abort words, and sends a
fallback frame from a copy of the beam made when the command arrives. The
link PHY starts ECLKSYNCB, CLKDIVF and the five ODDRX2F from the board clock
so that the divider and every serializer begin on the same edge, and starts
again whenever the link PLL unlocks. The status receiver takes the
device's status words on sclk and hands each one to tx_clk.

Link status (link_status). On tx_clk, the unit sorts each link's words into
valid words, parity errors and framing errors, keeps the device's state,
alarms and silence timer, and raises the fault and loss flags described
under link status above. It holds the sticky events and counters of
both links and answers the peripheral window at 0x0120 to 0x012F.

Slot timing (slot_timing). On tim_clk, slot timing decodes the PPS and
seconds line and counts 125,000 cycles per slot. While locked it checks
every PPS against its window and its seconds word, and a fault drops the
lock and goes to the reference monitor with its cause. While unlocked it
offers every well-formed PPS seen with tim_clk up for a slot as a recovery
candidate, and an accept from the monitor realigns the counters to that
pulse.

Reference monitor (ref_monitor). On tx_clk, which the reference cannot
stop, the monitor watches divided toggles of tim_clk and rx_clk. A clock is
lost when no edge comes for 125 cycles (1 us) or an edge comes outside 6 to
10 cycles after the last one, and present again after 256 good edges in a
row. While a clock is absent its domain is held in reset. The reference is
good while tim_clk is present and slot timing is locked. The monitor judges
recovery candidates against the seconds that the link sequencer counted
through the outage.

Clocks and resets (clock_reset). The core PLL makes tx_clk, dp_clk and
sel_clk from clk25, and a PLL per link makes that link's 250 MHz edge clock
from tx_clk. Every domain reset is asserted asynchronously and released on
its own clock. The settings, sites and reset table are in clocks.rst.

Sizes and margins
-----------------

All figures are at 48 candidates per carrier unless they say otherwise. The
derivation below uses the plan's estimates for the selector and the solver.
The unit testbenches measured the cycles in the last column (tests/unit,
doc/verification.rst, rerun on commit 64314e9), and the long top-level run
measured the latency (runs/2026-12-21-shared-selector.md).

================  ==============================================  ============  ========  =================
Lane unit         Arithmetic per problem                          Cycles        Time      Measured cycles
================  ==============================================  ============  ========  =================
Channel rebuild   48 x 32 ports x 4 beams = 6,144 complex MACs    3,072 dp_clk  32.8 us   3,126 (64 n + 54)
                  at 2 per cycle
Correlation       1,176 entries x 32 ports = 37,632 complex       9,408 dp_clk  100.4 us  9,419 (fill 11)
                  MACs at 4 per cycle, plus pipeline fill         and fill
Selector          sum over k of (47 - k)(k + 3) = 2,220 update    about 2,924   39.0 us   2,288 to 2,525
(estimate)        cycles, plus 8 x 88 for scans and rsqrt         sel_clk
Solver            2,048 complex MACs of expansion and about 370   about 2,900   30.9 us   4,026 (42.9 us)
(estimate)        of the K x K steps, plus scaling                dp_clk
================  ==============================================  ============  ========  =================

Lanes s and s + 2 share their selector, so at 48 + 48 candidates it serves
two problems per correlation period (100.4 us), which take 2 x 33.7 = 67.3
us. With the measured figures a lane is busy 33.3 + 703.3 + 33.7 + 42.9 =
813.2 us from acceptance to its last solver, and 33.7 us more when its last
problem waits for the other carrier's. The solver's smoke test counts 42
cycles fewer per solve than its unit testbench (3,984 at K = 8, 42.5 us,
doc/solver.rst), and the figures here take the unit testbench's. The long
top-level run (20 slots at 48 + 48 candidates, one slot per millisecond)
measured a latency of 899.6 to 927.1 us with the shared selectors
(runs/2026-12-21-shared-selector.md), against 871.5 to 895.7 us with one
selector per lane (runs/2026-12-21-top-testbench.md).

Correlation paces a lane. Its seven problems take 7 x 9,408 = 65,856 dp_clk
cycles, 702.5 us or 70 % of a slot, and every 100 cycles of fill per problem
add 7.5 us. Selector and solver of one problem take 39.0 + 30.9 = 69.9 us
and run during the next correlation (100.4 us), with 30 % to spare. From
acceptance to its last solver a lane is busy 32.8 + 702.5 + 39.0 + 30.9 =
805.2 us, and 21.9 us more when a codebook copy comes first.

Latency runs from a slot's last request byte to its last weight word on both
links:

==========================================================  ========
Step                                                        Time
==========================================================  ========
Last frame into the lane stores, about 700 rx_clk cycles    5.6 us
Slot close, acceptance and settings snapshot (crossings)    0.3 us
First rebuild                                               32.8 us
Seven correlations                                          702.5 us
Last selector                                               39.0 us
Last solver                                                 30.9 us
Slot done to framer command (crossings)                     0.2 us
Slot frame up to its last weight word, 7,174 words          57.4 us
Isolated slot, against 1,500 us                             868.7 us
==========================================================  ========

The table uses the plan's estimates for one selector per lane. A pending
codebook commit adds 21.9 us (890.6 us), and a shared selector adds one
selector pass (33.7 us measured) when both carriers end their last problems
together. A slot sent right behind another ends its requests 361.0 us after
the first. Lane control allows two slots in the lanes, and each lane takes
the second slot once its last rebuild of the first is done. The second
slot's correlations then start when the first slot's end, at 5.6 + 0.3 +
32.8 + 702.5 = 741.2 us, and its last weight word leaves at 741.2 + 702.5 +
39.0 + 30.9 + 0.2 + 57.4 = 1,571.2 us, which is 1,210.2 us after its own last
byte (289.8 us to spare). If the lanes took a slot only when idle, the figure
would be 811.1 + 0.3 + 32.8 + 702.5 + 39.0 + 30.9 + 0.2 + 57.4 - 361.0 =
1,313.2 us.

These sums leave out three effects. A rebuild waits for its channel half
until the solver has copied the problem two places before. A slot with fewer
candidates on one carrier ends its requests sooner (361.0 us x (n0 + n1) /
96) without starting any earlier. A lane's group FIFO and the selector's own
output buffer hold 72 words, less than two groups of eight members (45 words
each), so a lane whose solver is behind can hold the shared selector. The
event model model/schedule.py includes all three, with unit times at or
above every measured figure (the rebuild's 64 n + 54 and the correlation's
8 n (n + 1) / 2 + 11 cycles, the selector formula of selector.rst, the
unit testbench's 4,026 solver cycles at K = 8 and 4,944 under a noise load,
a 3.36 us copy), for every ordered pair of slots from 48 + 48, 48 + 24,
48 + 8, 48 + 0, 24 + 0, 8 + 8, 8 + 0, 0 + 0 and the mirrors of the unequal
ones. A group's FIFO words are freed only when its solve ends, and every
handoff between units costs 0.1 us. The model gives each slot of a pair its
own latency, since the second slot can hold the selector that the first
slot's other carrier needs, and a slot frame starts only after the one
before it has ended.

A shared selector serves the earlier offer, and the lane it did not serve
last when both wait. Because the image's solves can be 42 cycles shorter
than the model's, a lane's offers can run ahead of the model's by up to
7 x 42 = 294 dp_clk cycles (3.14 us) over a slot, and two offers that the
model puts closer than that may reach the selector in the other order. At
such a near tie, and wherever the selector's last turn is not known, the
model runs both grants and takes the later end for every slot. For example,
with 48 + 8 right behind 48 + 8 and no load, lane 0's fourth problem of the
first slot offers 0.63 us before selector 0 comes free, while lane 2's fifth
problem of the second slot has waited 30 us. The turn then goes to lane 0,
but had lane 0's offer come after the selector came free, lane 2 would have
been served first, and that ends the first slot 14.2 us later, at 903.5 us.
The model that followed its own turn alone gave 889.3 us for that slot, and
the image took 891.1 us. Offers that are
exactly equal arrive together in the image as well. Two problems at a
near tie of which one has no candidates are both charged as served second,
which keeps the search small.

The model's worst case is a loaded 48 + 0 slot right behind a 48 + 8 one
(or the mirror), at 1,427.8 us (commit 46387df). A loaded 48 + 48 slot
takes 921.3 us alone and 1,263.6 us behind another (1,229.5 us with one
selector per lane).

The latency run (``make latency``, runs/2026-12-22-top-latency.md) sends
the model's five worst pairs and their mirrors at top level, with the second
slot's requests right behind the first's, under a noise load and without.
The worst measured latency was 1,405.4 us, 94.6 us under the 1,500 us
bound. Every slot came in at least 2.0 us under the model's figure for it
(24 + 48 ahead of 0 + 48, no load), and every slot of the load run at least
2.5 us (48 + 0 behind 48 + 48).

The unit testbenches allow the selector 3,700 sel_clk cycles at n = 48
(49.3 us, a little under half a correlation period), scaled to other n by
the same formula,
and the solver 5,000 dp_clk cycles at K = 8 under a load (53.3 us). At those
limits the model's worst case is 1,499.6 us (48 + 8 right behind 48 + 24,
no load), 0.4 us inside the bound. It was 1,485.5 us while the solver's
smoke test ran 40 cycles faster than its unit testbench; at 42 cycles the
near-tie window grows from 2.99 to 3.14 us, one more grant order is taken
at its worse outcome, and that alone adds 14.1 us. The earlier limits of 7,000 and 9,408 cycles give 1,756.4 us even
with one selector per lane
(tests/model/test_schedule.py). The lanes must take the next slot while the
previous one is still in correlation.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Budget
     - Arithmetic
     - Result
   * - Ethernet per slot
     - 32 frames x (1,390 + 8 + 12) bytes x 8 ns
     - 361.0 us, 36 %
   * - Decisions frame
     - (1,204 + 20) bytes x 8 ns on the transmit line
     - 9.8 us
   * - Link slot frame
     - (2 + 4 + 7,168 + 2) words x 8 ns, on each link
     - 57.4 us, 5.7 %
   * - Fallback frame
     - (2 + 4 + 32 + 2) words x 8 ns
     - 0.32 us
   * - Loss to marked frame
     - 8 tim_clk cycles and 125 tx_clk cycles to the flag, 0.1 us of
       crossings, then at most 4 header, 2 abort and 40 fallback words on
       both links
     - 1.5 us of 10 us
   * - EBR
     - lanes 4 x (12 + 4 + 8 + 6 + 3) = 132, selectors 2 x 2 = 4,
       framers 2 x 14 = 28, Ethernet 2 + 4 + 2 + 1 = 9 and timing 0
     - 173 of 208 (83 %)
   * - Multipliers
     - 4 x (6 + 12 + 4) in the lanes and 2 x 4 in the selectors
     - 96 of 156 (62 %)
   * - Pins
     - 28 single-ended + 14 differential x 2
     - 56 of 259 (22 %)
   * - LUTs
     - TRELLIS_COMB after packing (``make pack``), against the
       requirements' estimate of 53,800
     - 63,896 of 83,640 (76 %)

The Ethernet EBRs are the frame buffer (2), the codebook staging copy (4),
the two register response buffers (1 each) and the decisions store (1). The
plan kept 10 for the Ethernet side and 2 for timing. The selector's
reciprocal square root keeps its seed table in one EBR, which the selector
figure includes, and the solver reads its seeds from its channel memory.
The selector uses three multiplier lanes and one multiplier for its
reciprocal square root, and the solver four, so each matches the plan's four.
``make synth`` counts the EBRs and multipliers above and no fabric
multiplier. The 259 user I/O are the PIO balls that the Trellis I/O database
lists for CABGA554 (banks 0 to 4 and 6 to 8 hold 32, 40, 32, 48, 14, 48, 32
and 13).

With one selector per lane the synthesized image had 46,971 LUT4, 7,862
CCU2C and 1,220 DPR16X4 (yosys 0.69, ``synth_ecp5 -nowidelut``), which
nextpnr packed into 73,620 of the 83,640 LUT places (88 %). Neither placer
made a routable placement at that density (runs/2026-12-21-pnr-attempts.md),
which is why the two carriers share their selectors. The largest units as
synthesized are the selector (about 5,400 LUT places, counting a carry cell
as two and a LUT RAM cell as six, against the estimate of 3,800) and the
solver (about 4,900 against 2,600). Sharing the solvers too would save
another 9,700, but a solve under a noise load then falls behind two lanes'
correlations (doc/design_review.rst). Since then the correlation engine's
and the rebuild's row registers have become LUT RAMs, the selector's delay
pipelines carry only candidate indices, and the engine's and the rebuild's
products sit in the multipliers' own registers. Together these took the
flip-flops from 51,540 to 40,848 and added 1,269 LUT places, most of them
LUT RAM.

Flash update and fallback image
-------------------------------

The boot flash holds two bitstreams, a fallback image at address 0 and the
operational image at 0x400000. The DU replaces the operational image through
register frames while either image runs: the flash updater erases and
programs the operational region, reads it back through a CRC-32, and only
when that CRC equals the one the DU gave will it pull reconfig_n (the
board's PROGRAMN) to load the flash again. The fallback region is never
erased or written by the image.

Flash part and layout
~~~~~~~~~~~~~~~~~~~~~

The flash part is a board fact that is not yet known. We assume a SPI NOR
part with the figures below, and every one of them is marked as assumed
until the board's part is named.

==============================  ==============================================
Item                            Assumed value
==============================  ==============================================
Size                            128 Mbit (16 MiB), 3-byte addresses
Page, sector                    256 bytes, 64 KiB
Commands used                   0x06 write enable, 0x05 read status (bit 0
                                busy), 0xD8 sector erase, 0x02 page program,
                                0x03 read
Read clock limit of 0x03        at least 31.25 MHz
Clock low to output valid       at most 8 ns
Chip select high between        at most 100 ns
commands
Page program time               at most 5 ms
Sector erase time               at most 3 s
Fallback region                 0x000000 to 0x3FFFFF
Operational region              0x400000 to 0x7FFFFF
==============================  ==============================================

The flash image is assembled by ecpmulti from the two packed bitstreams
(make flash-image). Each bitstream is preceded by 256 bytes of 0xFF, so the
fallback bitstream starts at 0x000100 and the operational one at 0x400100.
ecpmulti sets the multi-boot flag in both, the fallback image's next boot
address (BOOTADDR) to 0x400000 and the operational image's to 0. At power-on
the configuration engine loads the image at address 0, which is the
fallback image. A reload from the fallback image loads the operational
image, and a reload from the operational image loads the fallback image.
flow/check_flash_image.py checks this layout in the assembled file, and
prints the FLASH_LENGTH and FLASH_CRC values that the DU must use to check
the operational region.

The update therefore runs as follows. The DU erases and programs the
operational region from whichever image runs, writes FLASH_LENGTH and
FLASH_CRC and runs CHECK. It then sets force fallback (CONTROL bit 8), which
takes both links to the marked fallback at once, and runs RELOAD once STATUS
bit 5 reads 1. Started from the fallback image this loads the new
operational image at once. Started from the operational image it loads the
fallback image, which checks the operational image against its start record
and loads it again by itself (below). A bad update is refused at RELOAD, so
the image that runs keeps running and the DU can erase and program again.

Return to the operational image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration engine loads the fallback image at every power-on, and a
reload from the operational image loads it too. So that a good operational
image comes back without the DU, the fallback image checks it by itself
when it starts, against a start record that the DU writes into the last
page of the operational region:

========  =====  ==========================================================
Address   Bytes  Content
========  =====  ==========================================================
0x7FFF00  4      0x424F4F54 ("BOOT")
0x7FFF04  4      image length L in bytes, 1 to 0x3FFF00
0x7FFF08  4      CRC-32 of the L bytes from 0x400000, as CHECK computes it
========  =====  ==========================================================

Each word has its most significant byte at the lowest address, as a
FLASH_DATA word does, so the record is one PROGRAM of three words at
0x7FFF00. The image must end below the record's page, hence the limit on
L. The DU erases the sector at 0x7F0000 first when it updates and programs
the record last, after the image and its own CHECK. An update that is cut
short then leaves no record, and the fallback image stays. A flash image
fresh from make flash-image already holds the record of its operational
image, so a board programmed with it starts the operational image from the
first power-on. flow/check_flash_image.py writes the record, checks it
against the image, and refuses an image whose record is missing or does
not match.

After every tx_clk reset, once the status reads that follow it have ended,
the fallback image's updater reads the 12 record bytes with one 0x03
command. If the first word is 0x424F4F54 and L lies in range, it loads
FLASH_LENGTH and FLASH_CRC from the record and runs CHECK with them. If the
CHECK matches, it waits until 625,000,000 tx_clk cycles (5 s) have passed
since the end of the reset and then runs RELOAD, which the fallback image
always allows because both its links are in fallback. Otherwise the sequence
ends and the fallback image stays:

* a missing or malformed record leaves FLASH_LENGTH and FLASH_CRC at zero
  and FLASH_STATUS bit 2 clear;
* a record that the image does not match leaves the record's values in
  FLASH_LENGTH and FLASH_CRC, the computed CRC in FLASH_RESULT, and
  FLASH_STATUS bit 2 set with bit 1 clear.

From the end of the reset until the RELOAD, or until the sequence ends
without one, FLASH_STATUS bits 0 and 5 read 1 and every write to 0x0100 to
0x0105 is refused. A flash reset (CONTROL bit 4) ends the sequence at once,
and the fallback image then stays until its next tx_clk reset. The 5 s wait
is there to give the DU that choice. It is an assumed figure that covers
the PHY's 10 ms reset hold and its auto-negotiation, so that the DU can
reach a freshly started fallback image before it reloads. Without it, an
operational image that passes its CRC but does not configure would send
the device back and forth with no frame ever answered. The DU keeps the
fallback image for good by erasing the sector at 0x7F0000. The CHECK of
the largest image takes 1.07 s, inside the 5 s, so a good operational image
is back about 5 s after power-on plus its configuration time. The
operational image never reads the record.

Flash registers
~~~~~~~~~~~~~~~

The updater answers the register window 0x0100 to 0x010F. Bits that the
table does not name are ignored on write and read as zero, and 0x0108 to
0x010F are unmapped (status 2, read data 0).

=======  ==============  ======  ================================================
Address  Name            Access  Content
=======  ==============  ======  ================================================
0x0100   FLASH_ADDRESS   RW      [23:0] byte address for ERASE, PROGRAM and READ
0x0101   FLASH_DATA      RW      Write appends one word to the page buffer, the
                                 byte at the lowest address in [31:24]. Read
                                 returns the word of the last READ.
0x0102   FLASH_COMMAND   W       [3:0] command code, reads 0
0x0103   FLASH_STATUS    RO      bit 0 busy, bit 1 last CHECK matched, bit 2
                                 last CHECK done, bit 3 page buffer full,
                                 bit 4 the last busy poll timed out, bit 5
                                 start record check running (fallback
                                 image only),
                                 [15:8] page buffer word count (0 to 64),
                                 [31:16] refused FLASH_COMMAND writes modulo
                                 65,536
0x0104   FLASH_LENGTH    RW      [23:0] bytes for CHECK, 1 to 0x400000
0x0105   FLASH_CRC       RW      expected CRC-32 for CHECK
0x0106   FLASH_RESULT    RO      CRC-32 computed by the last CHECK
0x0107   FLASH_TIMEOUTS  RO      [15:0] busy polls ended by their time-out,
                                 modulo 65,536
=======  ==============  ======  ================================================

Every register is zero after reset, except that FLASH_STATUS bit 0 is set
until the status reads that follow the reset have found the part idle
(resets, below), and in the fallback image until its start record check has
ended, with bit 5. A write to FLASH_STATUS, FLASH_RESULT or FLASH_TIMEOUTS
is refused (status 1). Reads are answered at any time, also while a command
runs, and FLASH_DATA and FLASH_RESULT change only when their command ends.

====  =======  ===============================================================
Code  Command  Action
====  =======  ===============================================================
1     ERASE    Erase the 64 KiB sector at FLASH_ADDRESS: write enable, 0xD8
               with the address, then status reads until busy is clear.
2     PROGRAM  Program the page buffer's N words at FLASH_ADDRESS: write
               enable, 0x02 with the address and 4 N bytes, then status
               reads until busy is clear. The page buffer is emptied when
               the command starts.
3     READ     Read the four bytes at FLASH_ADDRESS with 0x03 into
               FLASH_DATA, the first byte in [31:24].
4     CHECK    Read FLASH_LENGTH bytes from 0x400000 with one 0x03 command
               and compare their CRC-32 with FLASH_CRC. At the end
               FLASH_RESULT holds the CRC, and FLASH_STATUS bit 2 is set and
               bit 1 tells whether it matched. Both bits clear when CHECK
               starts.
5     RELOAD   Pull reconfig_n low and keep it low until the device
               reconfigures. The updater stays busy from then on, and
               the link sequencer holds both links in the marked
               fallback whatever CONTROL bit 8 says.
====  =======  ===============================================================

A refused operation is answered with status 1 and changes nothing, except
that a refused FLASH_COMMAND write counts in FLASH_STATUS [31:16]. These
operations are refused:

* any write to 0x0100 to 0x0105 while busy;
* a FLASH_DATA write with 64 words in the page buffer;
* ERASE or PROGRAM with FLASH_ADDRESS outside 0x400000 to 0x7FFFFF, so the
  fallback region is never erased or written;
* ERASE with FLASH_ADDRESS not on a 64 KiB boundary;
* PROGRAM with FLASH_ADDRESS not on a 256-byte boundary, or with an empty
  page buffer;
* CHECK with FLASH_LENGTH 0 or above 0x400000;
* RELOAD unless the last CHECK matched, because ERASE and PROGRAM clear the
  match flag when they start, so an image changed after its CHECK cannot
  be loaded;
* RELOAD unless both links are in fallback (STATUS bit 5), because the
  fabric stops at once when PROGRAMN falls and a slot frame would be cut
  without its abort, leaving the devices on weights that nothing updates;
* a command code other than 1 to 5.

READ and CHECK accept any address, so the fallback region can be read back.
A PROGRAM with fewer than 64 words programs 4 N bytes from the start of the
page. The updater does not read the flash's write-enable latch or protection
bits, and a write that the flash ignores shows up only as a CHECK mismatch.

SPI timing
~~~~~~~~~~

The updater drives the flash in SPI mode 0 at tx_clk / 4 (31.25 MHz), with
the clock through USRMCLK. USRMCLKTS is low from the start of a command to
its end, and high (MCLK released) while the updater is idle. flash_wp_n and
flash_hold_n are always high. Each bit takes four tx_clk cycles with the
clock low in the first two and high in the last two. MOSI changes with the
falling clock edge and is stable for 16 ns before the rising edge. MISO is
taken on the tx_clk edge in the middle of the clock's high phase, 24 ns
after the falling edge that launched the bit and 8 ns before the next one.
The budget below uses assumed figures, since neither the part nor the
routed delays of the flash pins are known yet.

==============================================  =======
Item                                            Time
==============================================  =======
Launching falling edge to MISO capture          24 ns
USRMCLK and its pad (assumed)                   5 ns
Part, clock low to output valid (assumed)       8 ns
Input pad and routing to the capture (assumed)  3 ns
Setup margin                                    8 ns
Capture to the next falling edge, hold          8 ns
==============================================  =======

The part's output changes only after the next falling edge has reached it,
so the hold margin is the whole 8 ns tx_clk period plus the minimum delays,
which need not be known. A capture on the edge that drops the clock would
leave a setup margin of 16 ns but a hold margin made of the minimum delays
alone.

All counts below are tx_clk cycles from the edge at which the command
write is taken (the cycle of the updater's strobe, one after the bridge's).
The write is decided at that edge, and the command starts one cycle later
with its first gap one cycle shorter, so chip select falls at the count
below. USRMCLKTS therefore goes low 16 cycles before chip select rather than
17, and reconfig_n falls two cycles after the RELOAD write's edge rather
than one. The clock is held low until chip select falls and the device
takes reconfig_n asynchronously, so neither shift can be seen.

=====================================  =====================================
Step                                   Cycles
=====================================  =====================================
Command write to chip select low       17
Chip select low to first rising edge   2
One byte                               32
Last falling edge to chip select high  1
Chip select high between two SPI       17
commands
Last falling edge to busy clear        17
=====================================  =====================================

A whole command without the flash's own busy time therefore takes
34 + 32 B cycles for an SPI command of B bytes, plus 18 + 32 for the write
enable of ERASE and PROGRAM, plus 82 cycles for every status read. READ
takes 290 cycles (2.3 us), a PROGRAM of 64 words 8,404 cycles plus 82 for
each status read (67 us plus the flash's page program time), and a CHECK of L
bytes 34 + 32 (4 + L) cycles, which is 1.07 s for the whole 4 MiB region.

Status reads stop at the part's longest time for the operation, counted in
tx_clk cycles from the end of the page program or sector erase command:
625,000 cycles (5 ms) for PROGRAM and 375,000,000 cycles (3 s) for ERASE.
The status reads after a reset use the erase bound, counted from the end of
the reset, because the operation that the reset cut is not known. A status
read that ends past the bound and still shows busy ends the command. Busy
clears within 82 cycles of the bound, FLASH_STATUS bit 4 is set until the
next command is taken, the match flag is cleared and FLASH_TIMEOUTS counts
one. With no flash fitted, MISO rests high on its pull-up and every status
read returns busy, so ERASE ends in a time-out after 3 s, PROGRAM after 5
ms, and the updater stays busy for 3 s after every reset. A MISO stuck low
ends ERASE and PROGRAM at their first status read, and CHECK then fails.

CRC
~~~

CHECK computes the CRC-32 of IEEE 802.3, the Ethernet FCS: polynomial
0x04C11DB7 in reflected form, initial value 0xFFFFFFFF, bytes taken in
ascending address order with the least significant bit first, and the
result complemented. It equals zlib.crc32 over the same bytes.

==========================================  ============
Bytes from 0x400000                         FLASH_RESULT
==========================================  ============
31 32 33 34 35 36 37 38 39 ("123456789")    0xCBF43926
12 34 56 78 (one word 0x12345678)           0x4A090E98
FF FF FF FF (erased)                        0xFFFFFFFF
==========================================  ============

Resets
~~~~~~

The updater is reset by tx_reset and by the flash reset, CONTROL bit 4,
which passes the peripheral bus's landing stage with the operations and
resets the updater alone on the next tx_clk edge. A reset during a
command ends the SPI command at once. Chip select is high, the clock low and
USRMCLKTS high from the first tx_clk cycle after the reset, every register
and flag returns to zero (no match recorded, page buffer empty) and
reconfig_n is released. A flash that was being written then finishes or
drops the cut command on its own, and an erase or program in progress in
the flash still completes there.

While the part erases or programs it ignores every command but read status,
so the updater starts after every reset with status reads (0x05), as at the
end of ERASE and PROGRAM, until the part's busy bit reads 0. Meanwhile
FLASH_STATUS bit 0 reads 1 and every write to 0x0100 to 0x0105 is refused,
as while any command runs. With an idle part this is a single status read,
and busy clears 98 tx_clk cycles after the last cycle of the reset. A
register operation in the same cycle as the flash reset is refused, and one
in the first cycle after it is answered as during any command (a read at
once, a write to 0x0100 to 0x0105 refused). While tx_reset is asserted the
flash pins are idle even if tx_clk stops.

Fallback image
~~~~~~~~~~~~~~

The fallback image is mimo_top built with FALLBACK_IMAGE set, on the same
pinout and constraints (make pnr-fallback). It leaves out the lane array and
keeps everything else: the clocks, the Ethernet port and register bridge,
slot timing, the reference monitor, the link sequencer, both link framers
and the flash updater. It differs from the operational image as follows.

============================  ====================================================
Item                          Fallback image
============================  ====================================================
VERSION                       bit 31 set
Request frames                Parsed, checked and counted as in the operational
                              image. A slot that closes is dropped at once and
                              its buffer freed, so no decisions frame is sent
                              and 0x0017, 0x0018 and 0x001C stay at zero.
Links                         Both links send the marked fallback frame at every
                              slot boundary, with the beam in FALLBACK0 and
                              FALLBACK1, and STATUS bit 5 is set. CONTROL bit 8
                              reads as written and has no effect.
Start                         Checks the operational image against its start
                              record and reloads it if it matches, as in
                              return to the operational image above.
Codebook commit               Ends two tx_clk cycles after the frame that holds
                              it, since there is nothing to copy. Staging writes
                              after the commit in the same frame are refused as
                              in the operational image.
GROWTH_FLOOR, NOISE0/1        Stored and read back, with no effect.
Lane reset (CONTROL bit 1)    Resets dp_clk and sel_clk, which carry only the
                              framers' idle write ports and their resets.
============================  ====================================================

The configuration engine's own fallback on a bitstream that fails to load
cannot be run here, because it needs the device and a flash. No golden
jump record is written at the top of the flash (ecpmulti's golden option
cannot point at address 0), so what the device does when the operational
image fails to configure after a RELOAD is not checked. The CHECK before
RELOAD is what keeps a bad update from being loaded.

The updater is connected in both images. It answers the window at 0x0100
on the peripheral bus (peripherals, see PHY management below), drives the
flash pins with the clock through USRMCLK, and pulls reconfig_n low for a
RELOAD. Besides its smoke bench, the board unit bench works it through its
register window, and the board run at top level through register frames.

PHY management
--------------

The image manages the PHY over clause 22 MDIO (IEEE 802.3, clause 22.2.4).
The management unit, mdio_master, is the first of the board units that sit
behind the register bridge on tx_clk. Its registers are in interface.rst.

Peripheral bus
~~~~~~~~~~~~~~

The bridge forwards every operation at 0x0100 to 0x01FF on a small bus to
peripherals, which decodes 16-word windows and passes the operation to the
unit that owns its window. The units sit far apart on the die (the flash
updater by the flash pins at the bottom, PHY management by the PHY at the
top, link status beside the status receivers), so the bus is registered at
both ends and no cycle has to cross the die with logic on it. The bus
leaves the bridge from registers that carry nothing else. Each window has
its own copy of the strobe, address and data, loaded only for that window,
so each copy can be placed beside its unit. The unit answers in the cycle
after its window's strobe, peripherals registers the answer once more, and
the bridge takes it into a register of its own. Taking the bridge's strobe
(per_valid) as cycle T:

=====  ========================================================
Cycle  Step
=====  ========================================================
T      per_valid, per_write, per_address and per_write_data from
       the bridge's registers
T + 1  the window's strobe, address and data in peripherals
T + 2  the unit's answer (reg_read_data, reg_status)
T + 3  per_read_data and per_status from peripherals
T + 4  the answer in the bridge's landing register, taken into
       the operation's write-back
=====  ========================================================

Every operation's write-back waits for this, whether it goes to a
peripheral or not, so the write-backs of consecutive operations never meet.
A register frame therefore ends two cycles later than when the bridge took
the answer at T + 2, which no DU can see: a 180-operation frame still takes
about 1,100 cycles to receive and run against the 1,488 cycles of its
response on the line (Ethernet port, register bridge). The flash reset
(CONTROL bit 4) takes the same landing stage as the bus, so it keeps its
place among the operations of a frame. An operation's response bytes are the
same as for the bridge's own registers.

==============  ====  ====  ================================================
Signal          Dir   Bits  Meaning
==============  ====  ====  ================================================
per_valid       out   1     one-cycle strobe, one operation
per_write       out   1     1 write, 0 read
per_address     out   8     word address minus 0x0100
per_write_data  out   32    data to write
per_read_data   in    32    read data, 0 after a write or an unmapped
                            address
per_status      in    2     0 done, 1 refused, 2 unmapped
==============  ====  ====  ================================================

Directions are the bridge's. A unit has the same signals per window, named
reg_valid, reg_write, reg_address (4 bits), reg_write_data, reg_read_data
and reg_status, with its answer registered. A unit never stalls the bus,
and a refused operation changes nothing. The bridge strobes at most every
second cycle, and a unit may rely on that: the flash updater tests its
registers for a command in the cycle after they change. An unknown opcode is
answered by the bridge with status 3 and never reaches the bus.

==========  ==============  ===========================
Window      Unit            Answer
==========  ==============  ===========================
0x0100      flash updater   flash_updater
0x0110      PHY management  mdio_master
0x0120      link status     link_status, beside the status receivers
0x0130 up   none            status 2
==========  ==============  ===========================

Management frames
~~~~~~~~~~~~~~~~~

A frame has 64 bits, sent MSB first within each field:

=======  ================  ============================================
Bits     Field             Value
=======  ================  ============================================
0-31     preamble          all ones
32-33    start             01
34-35    op                01 write, 10 read
36-40    PHY address       MDIO_COMMAND [25:21]
41-45    register address  MDIO_COMMAND [20:16]
46-47    turnaround        10 in a write, in a read released by the image
                           and driven low by the PHY in bit 47
48-63    data              MDIO_COMMAND [15:0] in a write, from the PHY
                           in a read
=======  ================  ============================================

The image drives a 0 bit low and releases the line for a 1 bit, so ones come
from the board's pull-up. A write frame of PHY 5, register 13 and data
0xA5C3 (MDIO_COMMAND = 0x00ADA5C3) puts this on the line::

    11111111111111111111111111111111 01 01 00101 01101 10 1010010111000011

Let T be the tx_clk cycle of the bridge's strobe of the MDIO_COMMAND write,
so that the unit's own strobe is at T + 1 (peripheral bus above). Bit i goes
onto the line at cycle T + 2 + 52 i, MDC rises at T + 28 + 52 i and falls at
T + 54 + 52 i, where bit i + 1 goes onto the line. After bit 63 MDC stays
low, the image releases MDIO and busy clears, all at cycle T + 3330. A frame
takes 3,328 cycles (26.6 us), and MDC runs only during frames. MDC is
tx_clk / 52 (2.404 MHz) rather than the clause's 2.5 MHz.
Its 208 ns high and low times and 416 ns period meet the clause's minimums
of 160 ns and 400 ns with 4 % to spare, which covers the board
oscillator's offset. At tx_clk / 50 the period would be exactly 400 ns, and
an oscillator 35 ppm fast would make it 399.986 ns.

The image samples the line for every bit through a two-flop synchronizer,
and the value taken for bit i is the line as it stood two tx_clk cycles
(16 ns) before the edge that raises MDC for that bit. A PHY changes its
output 0 to 300 ns after the MDC rising edge that ends the previous bit, so
the value is at least 100 ns old when it is taken, less the board's delays.
In a read the image releases the line from bit 46 to the end. MDIO_DATA bit
17 is set when bit 47 was high, and bits 15 to 0 take bits 48 to 63, all
when busy clears.

PHY reset and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

phy_reset_n is low from a tx_clk reset until 1,250,000 tx_clk cycles (10 ms)
after it ends. A write of 1 to PHY_CONTROL bit 0 starts a PHY reset of the
same length, which ends by itself: phy_reset_n goes low at the edge that
takes the write and rises 1,250,001 cycles later, whatever the DU writes
meanwhile. The PHY in reset stops the RGMII link, so no frame could reach
the image to end a reset that lasted as long as a register bit. Bit 0 reads
1 for as long as phy_reset_n is held low, the hold after a tx_clk reset
included. A write of 1 during a hold starts it again from that write, and a
write of 0 has no effect. The response of the frame that writes bit 0 can
be lost on its way out, and the DU waits for the hold and the PHY's link
before it sends again. The PHY's own minimum reset pulse is a board fact
that is not yet known, and 10 ms is assumed to cover it. phy_int_n passes
two flops on tx_clk and sets PHY_CONTROL bit 2 in every cycle it is low.

Resets
~~~~~~

Only a tx_clk reset touches the unit. It stops a frame at once with MDC low
and MDIO released, clears the three registers and starts the 10 ms hold of
phy_reset_n again. Soft resets leave the unit and a frame in flight alone,
including the flash reset, which goes to the flash updater only.
