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
:doc:`arithmetic`, the ports and registers in :doc:`interface`, pins in
:doc:`pinout` and clocks in :doc:`clocks`.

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

computed exactly (34-bit I and Q). Beam slots whose index has bit 7 set are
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
value. Because |h| < 2^16.5, every stored value fits 18 bits without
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
the per-layer gain are given in :doc:`arithmetic`. A layer at or above K is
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
2 unmapped address, 3 unknown opcode. :doc:`interface` gives which writes are
refused.

A frame body may be longer than its header requires only by the padding that
brings a short frame up to the 64-byte minimum. Requests with a count of zero
and register frames of up to four operations are padded in this way.

The image answers every frame to the source address of the last good frame
it received, from its own address in MAC_HIGH and MAC_LOW (reset value
02:00:00:00:00:01). It accepts frames sent to its own address or to the
broadcast address.

The decisions frame (type 0x81) carries the target slot and, for p = 0 to 27,
a 42-byte problem record: K (1), flags (1), the candidate indices of layers 0
to 7 (8, 0xFF for an unused layer) and the gains of layers 0 to 7 (4 each, as
defined in :doc:`arithmetic`).

Link frames
-----------

Each link sends one 16-bit word per sclk cycle (125 MHz) on four data pairs.
Bit 4d + t of a word goes out on data pair d as the t-th bit in time. Words
are sent in this order:

=============  ===========  ===============================================
Part           Words        Content
=============  ===========  ===============================================
Sync           2            0x1ACF, 0xFC1D
Header         4            target slot; frame sequence; flags; payload
                            length in words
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
beam of that link, with flags fallback and cancel set. The device applies it
at once and drops any slot frame it has queued. The fallback frame that
follows a reference fault is sent twice, back to back, so that one bit error
cannot hide the mark.

While a frame's payload is being sent the word 0x8000 marks an abort: the
receiver drops the frame and hunts for sync. The abort word is sent twice. A
frame is aborted only in its payload. A header in progress is finished first
and a CRC in progress is let finish. A framer leaving reset sends the abort
word twice before its first sync, so a device that was receiving a payload
when the reset came drops it.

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

A PPS is a recovery candidate when it is well formed and tim_clk has been
present for at least one slot before it. After a loss the image keeps
counting seconds on the board oscillator. A candidate is accepted when its
seconds word equals that count rounded to the nearest second, within
round(outage in seconds x 100e-6) seconds, or when it is the second of two
consecutive candidates 125,000,000 +/- 2 tim_clk cycles apart whose words
differ by exactly one. After power-on only the second rule can lock. On
acceptance the seconds counter is loaded from the word, the slot counters
realign at that PPS, and both links leave fallback at the next slot boundary.

Resets of one domain
--------------------

A reset of one domain stops that domain's work at once. The crossings around
it hold their ports not ready until both sides are out of reset and then
start empty.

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
           are next sampled.
dp, sel    The slots in the lanes are lost, with no decisions and no link
           frame. A codebook copy in progress restarts from word 0 at the
           next acceptance, because the commit stays pending until the copy
           ends. The lanes write no link buffer until a guard time of one
           frame has passed, so frames queued before the reset go out whole.
           Every candidate buffer that the lanes held, or that was in the
           crossing to them, is returned to the receive side when they
           leave reset.
tim        Slot counting stops and the reference is flagged lost. Recovery
           follows the rules above once tim_clk and PPS are good.
sclk       The link stops sending. On leaving reset it sends the abort word
           twice, then idle, and sends the next commanded frame whole.
=========  ==================================================================

Registers
---------

Registers are 32-bit words at 16-bit word addresses, reached through register
frames. "Shadow" registers are sampled by the lanes when they accept a closed
slot, so every problem of one slot uses one set of values.

============  ===================  ====  ==============================================
Address       Name                 Kind  Content
============  ===================  ====  ==============================================
0x0000        ID                   RO    0x4D494D4F
0x0001        VERSION              RO    image version, bit 31 set in the fallback image
0x0002        CONTROL              RW    bit 0 rx reset, bit 1 lane reset, bit 2 link
                                         reset, bit 3 tim reset (self-clearing pulses);
                                         bit 8 force fallback
0x0003        STATUS               RO    bit 0 core PLL lock, bit 1 and 2 link PLL
                                         locks, bit 3 tim_clk present, bit 4 reference
                                         good, bit 5 fallback active, bit 6 codebook copy
                                         pending
0x0004        GROWTH_FLOOR         RW    shadow, [15:0] F (Q0.16), reset value 0x0400
0x0005        CUTOFF               RW    [3:0] lead in slots, 1 to 15 (default 2),
                                         applies at once; a write of 0 is refused
0x0006        NOISE0               RW    shadow, carrier 0 noise (format in arithmetic)
0x0007        NOISE1               RW    shadow, carrier 1 noise
0x0008        CODEBOOK_COMMIT      RW    write bit 0 = 1 to commit the staging copy;
                                         reads bit 0 = commit pending or copying
0x000A        MAC_HIGH             RW    [15:0] own MAC address bytes 0 and 1
0x000B        MAC_LOW              RW    own MAC address bytes 2 to 5
0x0010-0x001F COUNTERS             RO    event counters, listed in the interface
0x0020-0x0022 TIME                 RO    seconds high, seconds low, slot in second
0x0040-0x004F FALLBACK0            RW    link 0 fallback weights, port 0 to 15,
                                         each half saturated to +/-32,767 on write
0x0050-0x005F FALLBACK1            RW    link 1 fallback weights, port 0 to 15
0x0100-0x0103 FLASH                RW    flash window (command, address, data, status)
0x1000-0x17FF CODEBOOK             RW    staging copy, beam b port q at 0x1000 + 16 b + q,
                                         I in [31:16], Q in [15:0]
============  ===================  ====  ==============================================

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
