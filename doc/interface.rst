Ports and registers
===================

The image has five interfaces: the DU on gigabit RGMII, two LVDS weight
links, the timing endpoint, the boot flash and a few board signals. The DU
reaches every setting and status through register frames on the Ethernet
port, and the same port carries its requests in and the decisions out. The
message, link frame and PPS formats and the request rules are in
specification.rst, the balls, banks and I/O settings in pinout.rst, and
the clocks and domain resets in clocks.rst.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 12 61

   * - Port
     - Dir
     - Clock
     - Function and behaviour
   * - clk25
     - in
     - own
     - 25 MHz board oscillator, reference of the core PLL. Everything except
       the timing counters runs from it, so the image keeps running when the
       timing reference is lost.
   * - rgmii_rxc
     - in
     - own
     - PHY receive clock, 125 MHz, used directly as rx_clk. The PHY is
       assumed to delay it to the middle of the data.
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - rx_clk
     - RGMII receive data, both edges (IDDRX1F). Frames are taken as
       described under register frames and in the request rules.
   * - rgmii_txc
     - out
     - tx_clk
     - Transmit clock, 125 MHz, edge-aligned with the data. The PHY is
       assumed to add the delay.
   * - rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - tx_clk
     - RGMII transmit data, both edges (ODDRX1F), carrying decisions frames
       and register responses. Idle (tx_ctl low) while tx_clk is in reset.
   * - phy_mdc
     - out
     - tx_clk
     - MDIO clock, tx_clk / 52 (2.404 MHz, 26 cycles high and 26 low), running
       only while a management frame is sent and low otherwise.
   * - phy_mdio
     - inout
     - tx_clk
     - Management data, open drain. The image drives 0 or releases the line
       to its board pull-up. It changes the line as MDC falls and takes the
       PHY's bits as MDC rises, through a two-flop synchronizer. Released
       while no frame runs and while tx_clk is in reset.
   * - phy_reset_n
     - out
     - tx_clk
     - Low while tx_clk is in reset and for 1,250,000 tx_clk cycles (10 ms)
       after, and for 10 ms after each write of 1 to PHY_CONTROL bit 0.
   * - phy_int_n
     - in
     - async
     - PHY interrupt, active low, with the LPF pull-up. Two flops on tx_clk,
       then PHY_CONTROL bits 1 and 2.
   * - link0_clk, link1_clk
     - out
     - sclk_left, sclk_right
     - Forwarded clock, 250 MHz, made by the same ODDRX2F structure as the
       data with the pattern 1010, so its edges line up with the data
       transitions. Link 0 is the left link (bank 7) and link 1 the right
       (bank 2).
   * - link0_data[3:0], link1_data[3:0]
     - out
     - sclk_left, sclk_right
     - Link words at 500 Mb/s per pair. Bit 4d + t of each 16-bit word
       goes out on pair d as the t-th bit in time. Words and frames are as in
       the specification's link frames. The device is assumed to sample half
       a bit after each clock edge and to find word alignment from the sync
       words.
   * - link0_status, link1_status
     - in
     - sclk_left, sclk_right
     - Status from the beamforming device, oversampled on the link's sclk.
       The format is assumed: idle high, a start bit (low), 16 data bits with
       the least significant first and a stop bit (high), at 1 Mb/s, one word
       every 100 us. The word's fields and the fault and loss rules are in
       the specification's link status. The decoded state, events and counters
       are in the link status registers, and the last good word and the word
       and error counts also in 0x001E and 0x001F.
   * - tim_clk
     - in
     - own
     - Timing endpoint clock, 125 MHz, which drives slot timing.
   * - tim_pps_utc
     - in
     - tim_clk
     - PPS and seconds line, as in the specification's slot timing.
   * - flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n
     - out
     - tx_clk
     - Boot flash in SPI mode 0 at 31.25 MHz, driven by the flash updater
       while a flash command runs. Between commands flash_cs_n is high,
       flash_mosi low and the flash clock (MCLK through USRMCLK) high
       impedance. flash_wp_n and flash_hold_n are always high. Commands and
       timing are in the specification's flash update section.
   * - flash_miso
     - in
     - tx_clk
     - Taken by the updater on the tx_clk edge in the middle of the flash
       clock's high phase, 24 ns after the falling edge that launched the
       bit. The budget is in the specification's SPI timing.
   * - board_reset_n
     - in
     - async
     - Low resets every domain at once and clears every register. Each
       domain releases its own reset on its own clock (reset_sync), and every
       domain reset also waits for the core PLL lock, so clk25 must run for
       the image to leave reset.
   * - reconfig_n
     - out
     - tx_clk
     - Open drain to the board's PROGRAMN net. Released (high impedance)
       until the updater runs RELOAD, which pulls it low until the device
       reconfigures and is taken only while both links are in fallback. The
       fallback image also reloads by itself after a matching start record
       check. A tx_clk reset or a flash reset releases it.
   * - led[3:0]
     - out
     - tx_clk
     - led[0] heartbeat, which toggles every 2^25 tx_clk cycles (268 ms),
       and every 2^23 cycles (67 ms) while either link's device is in fault
       or its status is lost. led[1] reference good, led[2] fallback active,
       led[3] all three PLLs locked. A LED is assumed lit when its pin is
       high.

After power-on, or after any reset of tx_clk, both links send the abort
word twice and then the marked fallback frame twice (flags fallback,
reference fault and cancel). Until the reference is good every slot
boundary repeats the fallback frame. The fallback registers are zero after
reset, so these frames carry zero weights until the DU writes the fallback
beam.

Register frames
---------------

A register frame carries 1 to 180 operations, and its response carries the
same operations back with read data and a status byte filled in. The bridge
starts a frame only when all of it has arrived and its FCS has been checked,
runs one operation every two tx_clk cycles (a 180-operation frame takes
2.9 us), and then sends the response. A frame that fails its FCS or breaks
a header rule is dropped without a response and counted (0x0011, 0x0012 or
0x0013). A response is never repeated, so a DU that resends an unanswered
frame runs its operations again.

==========  =====  ========================================================
Offset      Bytes  Content
==========  =====  ========================================================
0           6      destination address
6           6      source address
12          2      EtherType 0x88B5
14          10     message header, type 0x02 in a request and 0x82 in a
                   response, other fields echoed, reserved byte zero
24 + 8 k    1      operation k opcode, 0x01 write or 0x02 read
25 + 8 k    1      status, zero in a request
26 + 8 k    2      word address
28 + 8 k    4      data, for a write the value to write, for a read zero in
                   the request and the value read in the response
then               zero padding up to byte 60 when there are fewer than
                   five operations
last        4      FCS
==========  =====  ========================================================

In a response the data of a write echoes the request. A read after the write
returns what the register holds, which can differ (a saturated fallback
weight, for example).

======  ===================================================================
Status  Meaning
======  ===================================================================
0       done
1       refused, the register is unchanged (a write to a read-only
        register, CUTOFF = 0, a codebook write while a commit is pending,
        an MDIO command while a frame is in flight)
2       unmapped address, reads return zero and writes have no effect
3       unknown opcode, nothing is done and the data is echoed
======  ===================================================================

Example. The DU at 02:00:00:00:00:02 sends sequence number 7 with three
operations: write GROWTH_FLOOR = 0x0800, read GROWTH_FLOOR, and write
CUTOFF = 0. The frame is padded to 60 bytes, and the FCS is the one that
zlib.crc32 gives over bytes 0 to 59, sent least significant byte first::

    request                             response
     0  02 00 00 00 00 01 02 00          0  02 00 00 00 00 02 02 00
     8  00 00 00 02 88 b5 02 00          8  00 00 00 01 88 b5 82 00
    16  00 07 00 00 00 00 03 00         16  00 07 00 00 00 00 03 00
    24  01 00 00 04 00 00 08 00         24  01 00 00 04 00 00 08 00
    32  02 00 00 04 00 00 00 00         32  02 00 00 04 00 00 08 00
    40  01 00 00 05 00 00 00 00         40  01 01 00 05 00 00 00 00
    48  00 00 00 00 00 00 00 00         48  00 00 00 00 00 00 00 00
    56  00 00 00 00 ab c6 cb 44         56  00 00 00 00 91 d6 3c 57

Bytes 0 to 13 are the Ethernet header. Bytes 14 to 23 are the message
header (type, flags 0, sequence 0x0007, target slot 0, carrier 0, first
index 0, count 3, reserved 0), echoed in the response with type 0x82. The
write at byte 24 is done (status 0). The read at byte 32 returns 0x00000800.
The write at byte 40 is refused (status 1 at byte 41), so CUTOFF keeps its
value.

Decisions frame
---------------

The decisions frame of a slot goes out once all 28 problem records are in,
whether or not the slot's weights are then sent on the links. Its message
header holds type 0x81, the flags below, a sequence number that counts
decisions frames from zero after a tx_clk reset, the target slot, carrier 0,
first index 0, count 28 and a zero reserved byte. The frame is 1,204 bytes
with its FCS.

=====  ==============================================================
Flag   Meaning
=====  ==============================================================
0      always 1 (one frame per slot)
1      the links were in fallback when the frame was sent
2      the reference was not good when the frame was sent
3      link 0's device in fault when the frame was sent
4      link 1's device in fault when the frame was sent
5      link 0's status lost when the frame was sent
6      link 1's status lost when the frame was sent
=====  ==============================================================

Bits 3 to 6 are sampled with bits 1 and 2, when the frame starts. They are
the STATE bits of the link status registers below, and change no weight.

The problem record's flags byte holds the selector's stop reason in bits 1
and 0 (0 eight members, 1 no eligible candidate, 2 growth floor), and zeros
above. Unused layers have candidate index 0xFF and gain word 0.

Registers
---------

Every register lives on tx_clk and is cleared by a tx_clk reset (power-on,
board reset or loss of core PLL lock). No soft reset touches a register,
except the flash reset (CONTROL bit 4), which clears the flash registers. The
register bridge holds the registers below 0x0100 and the codebook. It
forwards every operation at 0x0100 to 0x01FF to the board units, one 16-word
window each, which answer with the same status codes, and 0x0130 to 0x01FF
answer as unmapped. The codebook staging copy and the lanes' codebooks are
RAM, keep their contents through every reset, and are zero after
configuration, so until the first commit every rebuilt channel is zero and
every problem returns K = 0.

The "Applied" column says where and when a written value takes effect.
"At once" means at the operation, on tx_clk. "Rx" means in the receive
domain within a few cycles, through the settings crossing. "Acceptance"
means when the lanes next accept a closed slot, which then computes with the
value. "Boundary" means at the link sequencer's next slot boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Applied
   * - 0x0000
     - ID
     - RO
     - 0x4D494D4F
     -
   * - 0x0001
     - VERSION
     - RO
     - build value
     - Bits 30 to 0 from the build. Bit 31 is set in a fallback build
       (parameter FALLBACK_IMAGE) and clear in the operational image.
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - At once.
   * - 0x0003
     - STATUS
     - RO
     - live
     - Each bit passes two flops on tx_clk.
   * - 0x0004
     - GROWTH_FLOOR
     - RW
     - 0x00000400
     - Acceptance.
   * - 0x0005
     - CUTOFF
     - RW
     - 0x00000002
     - Rx, for every request parsed after the write.
   * - 0x0006, 0x0007
     - NOISE0, NOISE1
     - RW
     - 0
     - Acceptance.
   * - 0x0008
     - CODEBOOK_COMMIT
     - RW
     - 0
     - Acceptance, when the staging copy is copied into the lanes.
   * - 0x000A
     - MAC_HIGH
     - RW
     - 0x00000200
     - Rx for the address filter, at once for transmitted frames.
   * - 0x000B
     - MAC_LOW
     - RW
     - 0x00000001
     - As MAC_HIGH.
   * - 0x0010 to 0x001F
     - COUNTERS
     - RO
     - 0
     - Listed below.
   * - 0x0020 to 0x0022
     - TIME
     - RO
     - 0
     - Sampled once per register frame.
   * - 0x0040 to 0x004F
     - FALLBACK0
     - RW
     - 0
     - Boundary.
   * - 0x0050 to 0x005F
     - FALLBACK1
     - RW
     - 0
     - Boundary.
   * - 0x0100 to 0x0107
     - FLASH
     - RW, RO
     - 0
     - At once. Registers, commands and refusals are in the
       specification's flash update section. 0x0108 to 0x010F are
       unmapped.
   * - 0x0110 to 0x0112
     - PHY management
     - RW, RO
     - 0
     - At once. Listed below.
   * - 0x0120 to 0x012F
     - LINK_STATUS
     - RO, RW1C
     - 0
     - Listed below.
   * - 0x1000 to 0x17FF
     - CODEBOOK
     - WO
     - kept
     - Through CODEBOOK_COMMIT only. Reads return zero.

Every other address is unmapped (status 2). Bits that a field table does not
name are ignored on write and read as zero.

GROWTH_FLOOR, NOISE0, NOISE1, CODEBOOK_COMMIT, FALLBACK0 and FALLBACK1 are
applied per frame. The lanes and the link sequencer see the values as they
stand after the last operation of a frame, never part-way through one, so
the DU can change the floor and both noise registers, or a whole fallback
beam, in one frame. Reads inside the frame return the register, which
changes at each operation.

CONTROL
~~~~~~~

=====  ===============  ====================================================
Bits   Name             Meaning
=====  ===============  ====================================================
0      rx reset         write 1 to reset rx_clk, self-clearing, reads 0
1      lane reset       write 1 to reset dp_clk and sel_clk, self-clearing,
                        reads 0
2      link reset       write 1 to reset sclk_left and sclk_right together,
                        self-clearing, reads 0
3      tim reset        write 1 to reset tim_clk, self-clearing, reads 0
4      flash reset      write 1 to reset the flash updater alone,
                        self-clearing, reads 0
8      force fallback   1 holds both links in fallback, reads as written
=====  ===============  ====================================================

A soft reset is a one-cycle pulse on tx_clk that asserts the domain's reset
at once. The domain leaves reset a few cycles of its own clock later, and
what the reset does to traffic in flight is in the specification's resets of
one domain. Writing 1 to force fallback aborts the frames in flight and sends
the fallback frame on both links, as a reference fault does but without the
reference fault flag. While the links are already in fallback, writing 1
changes no frame. Writing 0 leaves fallback at the first slot boundary
after the write at which the reference is good.

The flash reset bit is a one-cycle pulse on tx_clk into the flash updater's
own synchronous reset. What it does to a command in flight is under "Where
requests meet". In the fallback image it also ends the start record check,
so that image stays.

STATUS
~~~~~~

=====  ===========================================================
Bit    Meaning
=====  ===========================================================
0      core PLL locked
1      left link PLL (link 0) locked
2      right link PLL (link 1) locked
3      tim_clk present
4      reference good (tim_clk present and slot timing locked)
5      fallback active on both links
6      codebook commit pending or copy in progress
=====  ===========================================================

Settings
~~~~~~~~

==============  ======  ======================================================
Register        Bits    Content
==============  ======  ======================================================
GROWTH_FLOOR    15:0    F, unsigned Q0.16. The solver follows the
                        floating-point weights only for F >= 0x0400.
CUTOFF          3:0     lead in slots, 1 to 15. A write whose field is 0 is
                        refused.
NOISE0, NOISE1  31:0    N of carrier 0 and carrier 1, as in arithmetic.rst.
                        0 turns regularization off.
MAC_HIGH        15:0    own address byte 0 in [15:8] and byte 1 in [7:0]
MAC_LOW         31:0    own address bytes 2 to 5, byte 2 in [31:24]
==============  ======  ======================================================

A MAC write takes effect for the response of the frame that holds it, which
is sent from the new address.

Codebook
~~~~~~~~

The staging copy holds beam b, port q at 0x1000 + 16 b + q, I in [31:16] and
Q in [15:0]. Writing it changes no slot. A read answers status 0 with zero
data, because the copy's read port belongs to the lanes, so the DU cannot
read a download back. Writing CODEBOOK_COMMIT with bit 0
set marks the staging copy complete, and the lanes copy it into all four
lane codebooks when they next accept a slot, before that slot's first
rebuild. The copy takes 2,048 dp_clk cycles (21.8 us). From the commit
operation until the copy has ended, CODEBOOK_COMMIT bit 0 and STATUS bit 6
read 1 and every staging write is refused. Writing 0 to CODEBOOK_COMMIT has
no effect, and a pending commit cannot be withdrawn. A CODEBOOK_COMMIT write
of 1 while a commit is pending is answered with status 0 and changes
nothing. The one exception is a write in the tx_clk cycle in which the end
of the copy arrives, which commits again, so the lanes copy the same staging
contents once more at their next acceptance. With no traffic the commit
stays pending until the next slot is accepted.

TIME
~~~~

=======  ======  =========================================================
Address  Bits    Content
=======  ======  =========================================================
0x0020   15:0    seconds, bits 47 to 32
0x0021   31:0    seconds, bits 31 to 0
0x0022   9:0     slot in second, 0 to 999
=======  ======  =========================================================

The three values are the link sequencer's count, which follows slot timing
while the reference is good and runs on the board oscillator otherwise. It
starts from zero after reset and takes the endpoint's time at the first
lock. The bridge samples the count once, when a register frame has been
received, so every TIME read in one frame belongs to the same slot.

Fallback weights
~~~~~~~~~~~~~~~~

FALLBACK0 + q holds the weight of link 0 port q and FALLBACK1 + q that of
link 1 port q (array port 16 + q), I in [31:16] and Q in [15:0]. A write
saturates each half to +/-32,767, so the abort word 0x8000 never appears in
a fallback frame. The link sequencer copies the table after each slot
boundary, and a framer takes its own copy when it is commanded to send a
fallback frame or an abort. A copy always holds the table as a whole
register frame left it, and both links always carry the same copy. A
register frame answered before a boundary is in the copy after that
boundary, and one sent after the boundary is in the copy after the next
one. For a frame in flight at the boundary the order is free. The copy can
wait for such a frame, and a fallback or abort command then waits for the
copy, at most 3.1 us after the boundary.

PHY management
~~~~~~~~~~~~~~

The three registers of mdio_master send clause 22 management frames to the
PHY, hold its reset and latch its interrupt. The frame and its timing are in
the specification's PHY management.

=======  =============  ======  =============================================
Address  Name           Access  Content
=======  =============  ======  =============================================
0x0110   MDIO_COMMAND   RW      command, a write starts a frame
0x0111   MDIO_DATA      RO      busy, answer flag and data of the last read
0x0112   PHY_CONTROL    RW      PHY reset and interrupt
=======  =============  ======  =============================================

Addresses 0x0113 to 0x011F are unmapped.

======  ================  ====================================================
Bits    MDIO_COMMAND      Meaning
======  ================  ====================================================
26      read              1 read frame, 0 write frame
25:21   PHY address       sent MSB first
20:16   register address  sent MSB first
15:0    write data        sent MSB first in a write frame, ignored in a read
======  ================  ====================================================

A write to MDIO_COMMAND that is taken stores bits 26 to 0, sets busy and
starts the frame. While busy is set every MDIO_COMMAND write is refused with
status 1, and neither the register nor the frame in flight changes. A read
returns the last command taken, with bits 31 to 27 zero.

======  ==========  ==========================================================
Bits    MDIO_DATA   Meaning
======  ==========  ==========================================================
17      no answer   the line was high in the second turnaround bit of the
                    last read frame, so no PHY drove it
16      busy        a frame is in flight
15:0    read data   the 16 data bits of the last read frame
======  ==========  ==========================================================

Bits 17 and 15 to 0 change only at the end of a read frame, in the cycle in
which busy clears, so a read of MDIO_DATA that shows busy clear already holds
that frame's answer. A write frame leaves them as they were. When no PHY
answers, the line stays on its pull-up and the data reads 0xFFFF. Writes to
MDIO_DATA are refused.

======  ===============  =====================================================
Bits    PHY_CONTROL      Meaning
======  ===============  =====================================================
0       PHY reset        write 1 to hold phy_reset_n low for 10 ms, which
                         ends by itself, reads 1 while phy_reset_n is held
                         low (the 10 ms after a tx_clk reset included)
1       interrupt low    phy_int_n is low now, after two flops on tx_clk,
                         read-only
2       interrupt seen   set in every cycle in which bit 1 is set, write 1 to
                         clear
======  ===============  =====================================================

A clear of bit 2 while phy_int_n is still low has no lasting effect, because
the next cycle sets the bit again. phy_reset_n goes low at the edge that
takes a write of 1 to bit 0 and rises 1,250,001 tx_clk cycles later. A
write of 1 during that hold starts it again, and a write of 0 changes
nothing. The PHY stops the RGMII link while it is held, so the response of
the frame that wrote bit 0 can be lost, and the first frame that the DU
sends after the hold and the PHY's link-up is answered.

Counters
--------

Counters are 32-bit, count up by one per event, wrap from 0xFFFFFFFF to 0,
and are cleared only by a tx_clk reset. Writes are refused. Events of the
receive side reach the counters through a crossing a few cycles late, and an
rx reset can lose the events still in that crossing.

=======  ============================================================
Address  Counts
=======  ============================================================
0x0010   frames accepted into the receive ring (good FCS, 64 to 1,518
         bytes, own or broadcast destination, EtherType 0x88B5)
0x0011   frames with a bad FCS, whatever their destination
0x0012   frames dropped for a receive error, a length outside 64 to 1,518
         bytes, or no room in the receive ring (less than 1,518 bytes
         free, or 16 frames already held, when the frame starts)
0x0013   request or register frames that break a header rule, and frames
         of an unknown message type
0x0014   late request frames
0x0015   request frames of a slot refused because no buffer was free
0x0016   request frames for a slot older than or equal to the newest one
         opened, other than the collecting one
0x0017   slots whose 28 problem records have all arrived (decisions
         frames queued)
0x0018   slot frames commanded, one count per slot for both links, when
         the sequencer commands the frame, whether or not the frame is
         later cut
0x0019   reference faults (reference good falling, whatever the cause)
0x001A   recovery PPS accepted (the first lock after reset counts too)
0x001B   returns from fallback to weights on both links, after a
         reference fault, a forced fallback or a link reset (the first
         lock after reset counts too)
0x001C   finished slots whose frame was never commanded, because fallback
         was active (a link reset included) or their target slot had begun
0x001D   slots lost to a lane reset, records with a bad problem number,
         and decisions slots evicted incomplete for a third slot (only
         after a fault)
0x001E   link 0 status: [31:24] status words received, [23:16] words
         with a bad stop bit (both modulo 256), [15:0] last good word
0x001F   link 1 status, as 0x001E
=======  ============================================================

Frames for another destination or EtherType are ignored and not counted.
Every slot that the lanes finish is counted exactly once in 0x0018 or
0x001C, so 0x0018 + 0x001C equals the number of slots finished. A slot
whose frame is cut by an abort (a reference fault, a forced fallback or a
link reset) stays in 0x0018 and is not counted again in 0x001C. For
example, in a run of eleven slots in which slot 31's frame is cut by a
forced fallback and slot 34 finishes while fallback is forced, 0x0017 reads
11, 0x0018 reads 10 and 0x001C reads 1.

A lane reset (CONTROL bit 1, or any reset of dp_clk or sel_clk) loses the
slots that the lanes have accepted and not yet reported done, and a closed
slot whose close is waiting at the lanes' port. Each is counted once in
0x001D. The slots in the lanes are counted two tx_clk cycles after the
reset is seen on tx_clk, the one at the port when the receive events next
reach tx_clk. So every closed slot ends in exactly one of 0x0018, 0x001C and
0x001D, with three exceptions:

* A slot that the lanes take within a few cycles of the lane reset (about
  three cycles each of dp_clk, rx_clk and tx_clk, 80 ns in all) can be
  counted by neither side or by both.
* A slot in the lanes at a tx reset is counted in none of the three, or in
  0x0018 or 0x001C and again in 0x001D when its cut decisions area is
  evicted. The eviction can come several slots later at light load. A
  slot accepted before a tx reset and lost at a later lane reset is not
  counted, because the tx reset cleared the lanes' view of it.
* A slot closed but not yet accepted by the lanes at an rx reset is not
  counted, and neither is one whose count was on its way to tx_clk when
  the rx reset came.

For example, a lane reset that finds slots 40 and 41 in the lanes and slot
42 closed and waiting at their port adds 3 to 0x001D, and slot 43, closed
after the reset, is computed and counted in 0x0018 as usual.

Link status
-----------

The link status unit decodes each link's status words on tx_clk, by the
rules of the specification's link status, and answers the eight words at
0x0120 + 8 l for link l (link 0 at 0x0120 to 0x0127, link 1 at 0x0128 to
0x012F). Every register reads 0 after a tx_clk reset. Counters are 16 or 32
bits, count up by one per event and wrap. A write to any register other
than EVENTS is refused (status 1) and changes nothing.

======  ===========  ======  ==================================================
Offset  Name         Access  Content
======  ===========  ======  ==================================================
0       STATE        RO      [15:0] last valid word, [16] a valid word has come
                             since the reset, [17] device fault, [18] status
                             lost
1       EVENTS       RW1C    sticky events, listed below
2       WORDS        RO      valid words, 32 bits
3       ERRORS       RO      [15:0] framing errors, [31:16] parity errors
4       REPORTS      RO      valid words with [15:0] link error set, [31:16]
                             not applied set
5       ALARMS       RO      [15:0] PLL alarm rises, [31:16] temperature alarm
                             rises (a valid word with the bit set after one
                             without it)
6       LOSSES       RO      [15:0] fault entries, [31:16] status-lost entries
7       SILENCE      RO      tx_clk cycles since the last valid word, or since
                             the reset, saturating at 2^20 - 1
======  ===========  ======  ==================================================

======  ==========================================================
Bit     Set by
======  ==========================================================
0       a framing error
1       a parity error
2       a valid word with link error set
3       a valid word with not applied set
4       a valid word with PLL alarm set
5       a valid word with temperature alarm set
6       a valid word with state 2 or 3
7       every cycle in which the status is lost
======  ==========================================================

Writing 1 to an EVENTS bit clears it, and bits [31:8] of the write are
ignored. An event in the same cycle as the clear sets the bit again, so no
event is lost. A condition that lasts shows again at once (bit 7) or with
its next word (bits 4 to 6). For example, after link 1 has reported a fault
and gone quiet, a read of 0x0128 returns 0x0007_xxxx (seen, fault and loss)
and a read of 0x0129 has bits 6 and 7 set. Writing 0xFF to 0x0129 then
leaves 0x80 while the status stays lost.

The unit answers each register operation one tx_clk cycle after its strobe,
read data and status together, and never stalls. STATE, EVENTS and the
counters of one link may change between two operations of one register
frame, so a frame that reads WORDS and then ERRORS may see a word that
arrived between them in one and not the other.

The decisions flags, the LED and 0x001E and 0x001F come from the same unit.

Where requests meet
-------------------

Requests and register frames are handled strictly in arrival order, one
frame at a time, and the transmit side sends a waiting decisions frame
before a waiting register response.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write and a read of one register in one frame
     - Operations run in order. A read after the write returns the new
       value as stored (saturated or refused writes included), a read before
       it the old one. CONTROL reset bits read 0. STATUS and the counters
       show the effect of a write in the same frame (force fallback, a
       commit) only a few microseconds later, so their order against it is
       free.
   * - Two register frames back to back
     - The second starts after the first has been answered. Responses come
       in request order. Frames behind the second wait in the receive ring
       meanwhile, so during request traffic the DU must wait for each
       response before it sends the next register frame, or request frames
       can be dropped for want of room (0x0012).
   * - GROWTH_FLOOR or NOISE writes during traffic
     - A slot computes with the values held when the lanes accept it. A
       slot already accepted keeps its values, and a closed slot still
       waiting for the lanes takes the values at its own acceptance. A slot
       that closes on a last-frame flag sent after the DU has received the
       write's response uses the new values.
   * - Codebook staging writes during traffic
     - No slot changes until a commit. The first slot that the lanes accept
       after the commit frame has run computes with the new codebook, and
       so does every later slot. No slot sees a mix.
   * - A codebook write after a commit, before the copy ends
     - Refused with status 1, in every operation concerned. The DU polls
       CODEBOOK_COMMIT until it reads 0 and then writes again.
   * - A commit and a slot acceptance in the same few cycles
     - The order is free. Either this slot or the next takes the new
       codebook, whole.
   * - A request frame for a slot already being computed
     - Dropped and counted as late (0x0014) if the slot is past its
       cut-off, otherwise as out of order (0x0016). The slot computes with
       what it had.
   * - A MAC write while frames arrive
     - Frames whose destination is checked after the write has crossed
       (a few rx_clk cycles) use the new address. A frame arriving in those
       cycles may be filtered with either.
   * - A CUTOFF write while a slot collects
     - Every request parsed after the write uses the new lead. A collecting
       slot that the new lead puts past its cut-off closes before the next
       frame is parsed.
   * - An MDIO_COMMAND write while a management frame is in flight
     - Refused with status 1. The frame in flight runs to its end and
       MDIO_COMMAND keeps its value. A register frame runs its operations
       in 2 tx_clk cycles each and a management frame takes 26.6 us, so of
       two commands in one register frame the second is always refused. The
       DU polls MDIO_DATA until busy reads 0 and then sends the next command.
   * - An MDIO_DATA read while a management frame is in flight
     - Returns busy set and the answer of the previous read frame. The new
       answer and busy clear appear in the same cycle, so a read never
       returns busy clear with stale data.
   * - PHY management while slot traffic flows
     - A register frame with MDIO operations is queued and answered like any
       other, in arrival order, and its response does not wait for the
       management frame, which runs on its own pins. Requests, decisions
       and slot frames go on unchanged. A PHY register write that takes the
       link down (a PHY soft reset, a restart of auto-negotiation, another
       speed) and a PHY reset through PHY_CONTROL bit 0 both stop the RGMII
       link. Frames on the line are then lost. A frame cut while rx_clk
       runs fails the FCS or length check and is counted (0x0011 or 0x0012)
       and dropped, and the receive side is reset only if rx_clk stops. The
       DU must wait for the link before it sends again.
   * - A PHY reset through PHY_CONTROL bit 0 while a management frame is
       in flight
     - The frame runs to its end on MDC and MDIO. A PHY held in reset does
       not answer, so a read frame ends with MDIO_DATA bit 17 set.
   * - A write of PHY_CONTROL bit 0 while a PHY reset runs
     - A 1 starts the 10 ms hold again from that write, and a 0 changes
       nothing. Bit 0 reads 1 until the hold ends.
   * - A tx_clk reset while a management frame is in flight
     - The frame stops at once with MDC low and MDIO released, the PHY
       management registers clear and phy_reset_n is held low for 10 ms
       again. The PHY sees a cut frame, and clause 22 has it wait for the
       next preamble.
   * - A flash window access while the image runs
     - Flash commands run in the background while the image keeps
       computing from its configuration memory, one at a time. A write to
       0x0100 to 0x0105 while one runs, an ERASE or PROGRAM outside the
       operational region and a RELOAD without a matching CHECK are refused
       with status 1 and change nothing. Reads are answered at once while a
       command runs. Operations of one frame reach the updater in order, so
       a command written after FLASH_ADDRESS in the same frame uses the new
       address.
   * - A flash window access during an erase or page program
     - The command stays busy while the part erases or programs, and every
       write to 0x0100 to 0x0105 is refused until the part's status shows
       it idle, or until the bound of the specification's SPI timing has
       passed (3 s for an erase, 5 ms for a page program). At the bound the
       command ends with FLASH_STATUS bit 4 set and FLASH_TIMEOUTS one
       higher. A CHECK or READ written meanwhile is refused and counted in
       FLASH_STATUS [31:16], and the DU sends it again once busy reads 0.
   * - A RELOAD while slots run
     - Refused with status 1 and counted in FLASH_STATUS [31:16], even after
       a matching CHECK, unless both links are in fallback (STATUS bit 5).
       The DU first writes CONTROL bit 8, which aborts the frames in flight
       and sends the fallback frame on both links, and runs RELOAD once
       STATUS bit 5 reads 1. From the RELOAD on the links stay in fallback
       until the device reconfigures, even if CONTROL bit 8 is written 0
       meanwhile.
   * - A flash window access while the fallback image checks its start
       record
     - From the end of a tx_clk reset until the check ends or RELOAD runs,
       FLASH_STATUS bits 0 and 5 read 1, reads are answered and every write
       to 0x0100 to 0x0105 is refused. A flash reset ends the check at once
       and the fallback image stays, which is how the DU keeps it. The
       reload comes no earlier than 5 s after the reset, so the DU has that
       long to send the flash reset.
   * - A flash reset while a flash command runs
     - The SPI command is cut at once, the flash pins go idle and every
       flash register returns to zero, so the match flag is lost and RELOAD
       is refused until the next matching CHECK. A sector erase or page
       program already started in the flash completes there. The updater
       reads the part's status until that ends, with FLASH_STATUS bit 0
       set and every write to 0x0100 to 0x0105 refused, so no command
       reaches a busy part. Because a cut command may have left part of a
       page written, the DU must erase that sector again before it
       programs it.
   * - CONTROL soft resets while traffic runs
     - The frame that holds the write runs to its end and is answered,
       because the bridge is on tx_clk, which no soft reset touches. An rx
       reset also loses the frames waiting in the receive ring, unanswered.
       A slot buffer that the lanes hold stays theirs until they release
       it, and a request for a new slot is refused (0x0015) until the lanes
       have announced a free buffer after the reset.
       A lane reset loses the slots in the lanes with no decisions frame
       and no slot frame, and counts each in 0x001D (Counters). Their
       partial decision records are dropped at the reset. A link reset cuts the
       frame in flight on both links together, and the links hold the
       marked fallback (without the reference fault flag, STATUS bit 5 set)
       until the first slot boundary after the reset. The cut slot is not
       sent again, and stays counted in 0x0018. A reset of one link alone
       (its PLL unlocked) does the same, and the other link's frame is
       aborted, unless it is the first copy of a fallback pair, which
       ends first and is followed by a new pair. A tim reset flags the reference lost and holds fallback
       until the next good PPS has been accepted, which takes up to about
       one second.
   * - FALLBACK writes while a fallback frame is being sent
     - The frame in flight keeps the beam that its framer copied when the
       command came. The first fallback frame commanded after the next slot
       boundary carries the new beam, on both links, if the register frame
       was answered before that boundary, and the first one after the
       boundary that follows it if the frame was sent after the boundary.
       For a frame in flight at the boundary the order is free. Either way
       both links carry the same beam, and no fallback frame carries part
       of a register frame's writes.
   * - A frame that writes FALLBACK and then sets force fallback
     - Force acts at its own operation. Its abort and fallback frames carry
       the beam copied after the last boundary. For a frame sent after that
       boundary this is the old beam, and the new beam goes out from the
       first fallback frame after the next boundary. For a frame in flight
       at the boundary the order is free, because the boundary's copy may
       wait for the frame, and then the force's frames carry the new beam
       at once. Both links always carry the same beam.
   * - Force fallback while a slot frame is being sent
     - The frame is aborted on both links and the fallback frame follows,
       as for a reference fault. The cut slot was counted in 0x0018 when its
       frame was commanded and is not counted in 0x001C. A slot that
       finishes while fallback is forced is counted in 0x001C.
   * - A finished slot whose target slot has begun
     - Its weights are dropped and counted in 0x001C. Its decisions frame
       is still sent.
   * - A device reports a fault while slots run
     - Nothing changes on the links. Slot frames keep going to both links,
       the faulty one included, and fallback follows the reference alone.
       The first decisions frame started after the word has its link's
       fault bit set, STATE bit 17 reads 1 and led[0] blinks fast. The DU
       decides, and can force fallback through CONTROL bit 8.
   * - A device's status stops while slots run
     - As for a fault, with the loss bit instead, 43,750 tx_clk cycles
       (350 us) after the last valid word. A device that comes back clears
       the loss with its first valid word, and LOSSES keeps the count.
   * - A status word and a link reset or link PLL loss
     - A word cut by the reset is lost whole, neither counted nor taken, and
       the receiver waits for 20 idle bit times before the next start bit.
       The reset itself never shows as a word or a framing error. A reset
       longer than 350 us raises the loss.
   * - A status word and a tx_clk reset
     - The reset clears every link status register and flag. Both sclks are
       reset with tx_clk (the core lock), so a word in flight is lost and
       the receivers wait for 20 idle bit times once their link PLLs have
       locked again.
   * - An EVENTS clear and an event of the same kind in one cycle
     - The bit stays set.

Assumptions and checks
----------------------

Every port and register on this page is built. The PHY's clock delays, the
beamforming device's sampling point and word alignment, the status word's
format, the flash part and the board's pull-ups are assumed, as the rows
above say. The top-level testbench drives the image through these ports and
compares every register response, decisions frame and link word with the
model. verification.rst says which cases each run covers and what none
covers. The example register frame above is sent by the Ethernet port smoke
test, whose response matches byte for byte. The configuration engine's
reload of the fallback image after a bad update needs hardware and has not
been run.
