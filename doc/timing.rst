Slot timing, reference loss and fallback
========================================

The slot clock of the image comes from the timing endpoint. slot_timing runs
on tim_clk, decodes the PPS and seconds line and counts slots. The reference
monitor and the link sequencer run on tx_clk, which comes from the board
oscillator and keeps running when the reference goes away. The monitor decides
whether the reference is good, and the sequencer turns slot boundaries and
finished slots into one frame command per decision. A slot frame command goes
to both link framers in the same cycle, and an abort or fallback command to
each framer as soon as its crossing can take it. Each framer builds its
link's words on its own sclk and hands them to link_phy, which serializes
them on the bank's edge clock.

All numbers below are for the real clocks. mimo_top takes
TIM_CYCLES_PER_SLOT, TIM_CYCLES_PER_SECOND and FLYWHEEL_CYCLES_PER_SLOT as
parameters so that a testbench can run short slots. The number of slots per
second is their quotient.

Normal operation
----------------

A PPS on pps_utc is a one (pps_high), a zero (pps_low) and 48 seconds bits,
most significant first, one bit per tim_clk cycle. The decoder samples the
line through two flops and only starts on a high bit after at least one low
cycle. It also builds the low 16 bits of seconds x 1,000 as the bits arrive,
so the slot number needs no multiplier.

The slot counters count 125,000 cycles per slot and 1,000 slots per second,
and the seconds counter steps when the slot in second wraps. The cycle in
which the decoder sees pps_high is cycle 0 of slot 0 of the second that its
word names. The slot number is seconds x 1,000 + slot in second, kept as a
16-bit counter that steps on every boundary.

While locked, slot_timing sends a tick at every slot boundary (slot number,
seconds and slot in second) through a handshake_cross to tx_clk. The
sequencer follows these ticks, loads its own time from each one and restarts
its flywheel counter there. A finished slot from the lanes is sent as a slot
frame at once, tagged with its target slot, unless the target slot has
already begun (target minus current slot is 0 or at least 0x8000 as a 16-bit
number). Such a slot is dropped, its buffer is returned and the drop is
counted. A new slot frame is started only when both framers have finished
the previous one, and its buffer is returned when both have reported it done.

After every slot boundary the sequencer copies the fallback table from the
register bridge into its own copy, which the framers read. The copy starts
in the first cycle after the boundary in which no command crossing holds a
command (each is ready or its link is in reset) and the bridge's
table_settled is high. It moves one port of both links per cycle. The bridge
reads its LUT RAMs with its own index and registers the word, a register by
each framer takes it, and a one-hot enable of that link writes it, so a pass
takes 19 cycles from its start to its last write. A boundary during a pass
cancels it and every word in flight, and the copy starts again from port 0.
The copy is owed from the boundary until a whole pass has been written, and
every command waits while it is owed. No command is therefore offered while
the copy changes, and a framer, which copies the weights into its ring when
it takes a fallback or abort command, always finds them still and the same
as the other framer's. A pass starts once the crossing's acknowledge has come
back, and its first word is written three cycles after the start, at the
soonest seven tx_clk cycles after a framer's take, so the weights are always
still while they cross into sclk.

A register frame that writes FALLBACK lowers table_settled from the end of its
reception until it has been applied, and it does not start executing while a
pass runs (register bridge in doc/ethernet.rst). A copy therefore never meets
a FALLBACK write and always holds the table as a whole frame left it. Normally
a command waits for one pass, 19 cycles after the crossings are free. If a
frame that writes FALLBACK is about to execute at the boundary, the copy waits
for that frame first, at most 180 operations, and a command then waits about
390 cycles (3.1 us) after the boundary. A slot frame commanded just after a
boundary leaves up to 0.15 us later, and in that worst case 3.1 us later,
against the 1.5 ms latency bound.

Locked checks
-------------

While locked, every pulse is checked against the slot counters. The window
is +/-2 tim_clk cycles around the second boundary.

==========================================  ====================================
Observation while locked                    Result
==========================================  ====================================
pps_high within the window                  accepted, seconds word checked at
                                            the end of the frame
pps_high outside the window                 fault "outside" (early, late or a
                                            glitch)
a one after pps_high                        fault "malformed"
seconds word not the expected one           fault "seconds"
window closed, no pps_high in it            fault "missing", 3 cycles after the
                                            expected cycle
==========================================  ====================================

The expected word is the seconds counter at pps_high, plus one when the pulse
came in the two cycles before the boundary. An accepted pulse never moves the
slot phase. A one-cycle glitch on the idle line decodes as a well-formed PPS
with word 0, so it fails either the window or the seconds check.

Reference faults
----------------

The reference is good while tim_clk is present and slot_timing is locked.
Either going away is a fault.

===================  ============================================  ==========
Cause                Detected by                                   Flagged
===================  ============================================  ==========
tim_clk stops        no toggle edge on tx_clk for 125 cycles       1.0 us
tim_clk wrong        a toggle gap outside 6 to 10 tx_clk cycles    at once
missing PPS          window closed with no pps_high                24 ns
outside, malformed   pps_high outside the window, bad pps_low      at once
wrong seconds        one cycle after the seconds word              0.4 us
tim reset            CONTROL bit 3 drops the lock                  at once
===================  ============================================  ==========

The times are from the cause to the lock leaving slot_timing, or to the
monitor's decision for tim_clk. The lock then passes two tx_clk flops and a
register, and in the smoke test reference good fell 40 to 70 ns after the
lock did.

tim_clk is watched through a toggle that changes every 8 tim_clk cycles. The
counter that makes it is reset only by the core PLL lock, never by the tim
domain reset, so the monitor sees the clock come back. The monitor holds the
tim domain in reset while the clock is not present and releases it after 256
edges in a row with good gaps, about 16 us. rx_clk is watched in the same way
and holds the rx domain.

Fallback
--------

The sequencer is in fallback while the reference is not good, CONTROL bit 8
forces it or either link is in reset (link_in_reset, the framer's reset seen
on tx_clk). It starts in fallback after reset.

=====================  ===================================  ====================================
Sequencer state        Slot boundaries                      Commands
=====================  ===================================  ====================================
normal                 tim_clk ticks                        slot frames as slots finish
fallback, reference    flywheel, 125,000 tx_clk cycles,     fallback frame at every boundary,
bad                    from the phase of the last tick      finished slots dropped and counted
fallback, forced       tim_clk ticks while the reference    as above
                       is good, else the flywheel
fallback, link reset   as above                             as above, and the reset link gets
                                                            its abort when it leaves reset
=====================  ===================================  ====================================

Leaving normal mode gives each framer an abort command as soon as its command
crossing is ready. Both crossings are ready in the same cycle unless a link is
in reset, so normally both framers take the abort in the same sclk cycle. A
link in reset keeps an abort and a fallback frame owed to it, and gets them
once its reset is no longer seen and its crossing is ready, so a link that
was reset alone starts from the marked fallback like the other one. The
crossings share one command word, so when one link owes an abort and the
other only a fallback frame, the abort goes first and the fallback command
follows a few cycles later. A framer
in the payload of a slot frame puts two abort words (0x8000) into it at once.
A framer in a header finishes the header and puts the two abort words where
the payload would start, and one in a CRC lets the CRC finish. The framer then
sends the fallback frame twice, with one idle word between. A fallback frame
carries the link's 16 fallback weights, I then Q, with flags fallback and
cancel, and reference fault while the reference is bad. From the abort until
the first copy's last payload word the framer takes no command, so the first
copy always goes out whole. A slot boundary's fallback command that comes in
that time waits in its crossing, is taken in the first copy's CRC and
becomes the second copy, one idle word later, with the boundary's target
slot, flags and weights. When the boundary's command comes while the second
copy is being sent, the framer aborts that copy with the two abort words and
sends the boundary's frame one idle word later. At every later flywheel
boundary the fallback frame goes out once.

Timeline of a missing PPS, from the smoke test with short slots:

===========  ================================================================
Time         Event
===========  ================================================================
0            expected pps_high
24 ns        window closes, slot_timing drops its lock
0.08 us      reference good falls on tx_clk, sequencer leaves normal mode
0.30 us      abort command taken by both framers in the same sclk cycle
0.36 us      two abort words on link_word, if a payload was being sent
0.41 us      flags word of the first fallback frame
1.02 us      end of the second fallback frame
up to 1 ms   next flywheel boundary, in phase with the last tick, one
             fallback frame
===========  ================================================================

The first three times are from the timing smoke test and the rest add the
framer smoke test's 7, 14 and 90 sclk cycles from command to abort words,
flags and end. The boundary's tick reaches tx_clk before reference good falls,
so the abort waits for that boundary's copy. A frame that writes FALLBACK and
is about to execute at the boundary can add up to 3.1 us, which still marks
both links within 3.5 us of the missing pulse, against the specification's 10
us. A header in progress delays the abort words by up to 4 words and a CRC in
progress by up to 2. A loss of tim_clk adds the 1 us of the toggle check. The
smoke test measured 1.03 us to the flag and 1.10 us to the abort command on
both links.

Recovery
--------

A PPS is a recovery candidate when it is well formed, its pps_high comes at
least one slot after both the end of the tim domain reset and the last fault
that dropped the lock, and no other pulse came within 256 cycles before it.
slot_timing counts that slot with one counter, which starts at the reset and
restarts at every fault. The fault cycle counts as the first cycle, so a
pps_high exactly 125,000 cycles after it is the first pulse that can be a
candidate. slot_timing offers every candidate's word to the monitor at the end
of its frame and marks it when it is the second of two consecutive well-formed
pulses 125,000,000 +/- 2 tim_clk cycles apart whose words differ by exactly
one. A pulse that faulted the lock is never offered.

The monitor accepts a candidate when it is marked as such a pair, or when the
sequencer's seconds have been loaded from a tick since reset and the word
equals those seconds rounded to the nearest second, within
round(outage seconds x 100e-6) seconds. The rounding adds one when the
flywheel is in the second half of its second. The outage counts the
sequencer's seconds since the reference went bad, so the window is 0 s up to
5,000 s of outage, 1 s up to 15,000 s and so on. After power-on only the pair
rule can lock, because the seconds have never been loaded.

The slot after a fault keeps a late pulse from being taken for recovery. A
PPS 1,000 cycles late is flagged missing 3 cycles after its expected cycle,
and 997 cycles later it arrives well formed, with the seconds that the
sequencer counted. Without the slot it would pass the seconds rule, the phase
would move by 1,000 cycles and the next on-time pulse would fault as outside
the window. slot_timing does not offer it, the links stay in fallback, and the
on-time pulse a second after the missing one recovers in the old phase. The
late pulse still counts as the previous pulse for the pair rule and for the
256-cycle check. A pulse that is 125,003 cycles late or more is a candidate,
and if it is accepted the phase moves to it, as in any recovery.

An accept goes back to tim_clk by pulse_cross and must arrive within 256
cycles of its pps_high. slot_timing then locks and loads the seconds counter
from the word and the slot counters from the time since pps_high. The
counters take the accept from a register a cycle later and load the time
plus two, so they hold the same values from then on as if they had loaded it
at once. Ticks and the window flags wait for that cycle. The next
slot boundary ticks, and there the sequencer goes back to normal mode. No
frame is sent at that boundary. The tick can follow the last flywheel boundary
by only a few cycles, and a fallback frame still owed from that boundary is
then dropped. A boundary's fallback command that was already decided and
waits behind a pair's first copy still goes out, up to 0.4 us after the
tick and ahead of the first slot frame. The next
finished slot goes out as a slot frame on both links, so both leave fallback
on the same slot.

Timeline of a recovery on a well-formed pulse at time 0, from the smoke
test:

===========  ================================================================
Time         Event
===========  ================================================================
0            pps_high on the line
0.45 us      word checked, candidate taken by the crossing to tx_clk
0.57 us      monitor decided, slot_timing realigned and locked, reference
             good on tx_clk
1 ms         tick of slot 1, sequencer back in normal mode
===========  ================================================================

With a frozen seconds word the first frozen pulse faults the lock. Every later
one differs from the counted seconds by one more second and pairs with no
pulse, so it is rejected and the links stay in fallback until the word moves
again.

Link framer
-----------

Each framer holds two weight buffers of 3,584 x 32 bits, seven EBRs each,
written on dp_clk through a register stage and read on sclk. The framer
registers the command from its crossing and acts on it in the next cycle. A
state machine picks one word per sclk cycle, and a pipeline of four registers
brings it to the link. The register and the shorter pipeline cancel, so the
link words follow a command by the same cycles as without the register (see
the timeline under Fallback). The buffers are read two words ahead of the
state machine: the address comes from a counter of its own, the EBR output
register brings the weight out in the cycle of its word, a registered bank
select per buffer picks it, and the half select merges it into the word
stream. The CRC-32 (as zlib.crc32, each word high byte first over header and
payload) is added in the last stage, with each word's share of the update
taken a stage ahead. No sclk path has more than three LUT levels. The header
carries the target slot, a frame sequence number that counts every frame
started since the framer's reset, the flags and the payload length. The
first frame after the framer's reset carries 1.

================  =============================================================
Command           Framer action
================  =============================================================
slot frame        start it when idle and no fallback frame is waiting, else
                  hold it (one held at most)
fallback frame    copy the weights and send one fallback frame after the frame
                  in progress, or abort a fallback frame that is being sent;
                  taken at the end of a pair's first copy, make the second
                  copy carry this command's target slot, flags and weights
abort             copy the weights, abort the frame in progress, drop a held
                  slot frame, send the fallback frame twice
================  =============================================================

The framer holds command_ready low from the cycle after it acts on an abort
until the last payload word of the pair's first copy, so no command meets
that copy and a fallback command never aborts it. A command offered in that
time waits in its crossing, at most 46 sclk cycles (0.37 us) when the abort
came in a slot frame's SYNC0, and the sequencer's table copy waits with it.
An abort taken at the end of the first copy starts a new pair after the
first copy's CRC. The framer starts no frame in a cycle in which it acts on
a command, so a command that it acts on in the idle word between the copies
puts a second idle word there.

A buffer is reported done two sclk cycles after its payload has been read
or aborted, or after its slot frame is dropped. After its reset the framer
sends two abort words, then idle, and takes the next command whole. Five idle
words, from its pipeline and the state machine's first cycle, come before the
abort words.

Link PHY
--------

Each link PLL drives its bank's ECLKSYNCB over the dedicated PLL output wire.
The ECLKSYNCB output (eclk_left, eclk_right) clocks five ODDRX2F and a
CLKDIVF, whose output (sclk_left, sclk_right) clocks the framer and the
serializers. Bit 4d + t of a word goes out on data pair d as the t-th bit,
and the clock pair sends 1010.

The start-up runs on tx_clk, because clk25 reaches only the core PLL over
dedicated wires. After the link PLL has been locked for 256 cycles, STOP is
raised on ECLKSYNCB, the CLKDIVF and ODDRX2F resets are released 4 cycles
later, STOP is dropped 4 cycles after that, and the link is ready 4 cycles
later. A loss of lock starts it again. The sclk domain reset follows ready.

Status pair
-----------

The device's status format is assumed, since the beamforming device's
documentation was not available. The line idles high and carries a start bit
(0), 16 data bits LSB first and a stop bit (1) at 1 Mb/s, 125 sclk cycles per
bit. The receiver starts at a falling edge, checks the start bit at mid-bit
and then samples every 125 cycles. A word with a good stop bit is held on
sclk and announced to tx_clk by a toggle through sync_bits. A bad stop bit
is counted. mimo_top gives the register bridge, per link, the last word in
[15:0], the framing errors in [23:16] and the words received in [31:24],
both counts modulo 256.

Ports
-----

slot_timing (tim_clk):

====================  ===  =====  ============================================
Port                  Dir  Width  Meaning
====================  ===  =====  ============================================
pps_utc               in   1      the tim_pps_utc pin
tick_valid            out  1      a slot boundary while locked, held until
                                  tick_ready
tick_slot             out  16     slot number
tick_seconds          out  48     seconds
tick_slot_in_second   out  10     slot in second
event_valid           out  1      a fault or candidate, from the cycle
                                  after its cause, held until event_ready
event_kind            out  5      one-hot: 0 candidate, 1 missing, 2 outside,
                                  3 malformed, 4 seconds
event_word            out  48     seconds word of the pulse
event_pair            out  1      candidate passes the two-pulse rule
accept                in   1      pulse, take the pending candidate
locked                out  1      level
====================  ===  =====  ============================================

Parameters: CYCLES_PER_SLOT (125,000), CYCLES_PER_SECOND (125,000,000),
WINDOW (2), ACCEPT_CYCLES (256). CYCLES_PER_SLOT must exceed twice
ACCEPT_CYCLES.

ref_monitor (tx_clk):

==============================  ===  =====  ===================================
Port                            Dir  Width  Meaning
==============================  ===  =====  ===================================
tim_toggle, rx_toggle           in   1      divided clocks, asynchronous
tim_present, rx_present         out  1      clock present
tim_hold, rx_hold               out  1      hold the domain in reset
tim_locked                      in   1      slot_timing lock, asynchronous
event_*                         in          slot_timing events, tx side of
                                            the crossing
accept                          out  1      pulse to slot_timing
seconds                         in   48     sequencer seconds
slot_in_second                  in   10     sequencer slot in second
seconds_valid                   in   1      seconds loaded from a tick
second_tick                     in   1      sequencer second boundary
reference_good                  out  1      level
count_*                         out  1      event pulses: tim_lost, rx_lost,
                                            pps_missing, pps_outside,
                                            pps_malformed, pps_seconds,
                                            candidate_rejected, recovered
==============================  ===  =====  ===================================

link_sequencer (tx_clk):

==============================  ===  =====  ===================================
Port                            Dir  Width  Meaning
==============================  ===  =====  ===================================
tick_valid                      in   1      slot_timing tick, tx side
tick_slot                       in   16     slot number of the tick
tick_seconds                    in   48     seconds of the tick
tick_slot_in_second             in   10     slot in second of the tick
reference_good                  in   1      from ref_monitor
force_fallback                  in   1      CONTROL bit 8
slot_done_valid, _target,       in          finished slot, as in
_buffer                                     doc/units.rst
slot_done_ready                 out  1      finished slot taken
buffer_return_valid, _id        out  1, 1   one buffer per pulse
table_settled                   in   1      register bridge, a copy may start
table_word                      in   2x32   register bridge, port q of both
                                            links in the (q + 2)th cycle of
                                            copy_running
copy_running                    out  1      a copy pass runs
fallback_weights                out  1024   copy given to the framers, link l
                                            port q at [l][q]
command_valid                   out  2      one handshake_cross per link
command_ready                   in   2      source side ready of each
command_kind, _target,          out         command word of doc/units.rst
_buffer, _flags
buffer_done                     in   2 x 2  pulses per link and buffer
link_in_reset                   in   2      framer reset seen on tx_clk
current_slot                    out  16     slot number now running
seconds                         out  48     seconds now running
slot_in_second                  out  10     slot in second now running
seconds_valid                   out  1      seconds loaded from a tick
slot_tick, second_tick          out  1      boundary pulses
fallback_active                 out  1      STATUS bit 5
count_*                         out  1      pulses: slot_frame, fallback_frame,
                                            abort, late_drop, fallback_drop,
                                            recovery
==============================  ===  =====  ===================================

link_framer (dp_clk for the weight port, sclk for the rest):

====================  ===  =========  ========================================
Port                  Dir  Width      Meaning
====================  ===  =========  ========================================
weight_wr_*           in              lane write port of doc/units.rst, taken
                                      when weight_wr_link equals LINK
command_valid         in   1          command from the crossing
command_ready         out  1          low in reset, and from the cycle after an
                                      abort acts until the first copy's last
                                      payload word
command_*             in              kind, target, buffer, flags
fallback_weights      in   16 x 32    still while a command is offered and
                                      in the cycle after its take
buffer_done           out  2          pulse per buffer
link_word             out  16         word of this sclk cycle
====================  ===  =========  ========================================

link_phy:

====================  ===  =====  ============================================
Port                  Dir  Width  Meaning
====================  ===  =====  ============================================
pll_clock, pll_lock   in   1      link PLL CLKOP and LOCK
tx_clk, tx_reset      in   1      run the start-up
eclk, sclk            out  1      edge clock and divided clock
ready                 out  1      start-up done, tx_clk level
word                  in   16     sclk
pair_clk, pair_data   out  1, 4   LVDS outputs
====================  ===  =====  ============================================

status_receiver:

====================  ===  =====  ============================================
Port                  Dir  Width  Meaning
====================  ===  =====  ============================================
status_in             in   1      status pair, asynchronous
word_valid            out  1      tx_clk pulse, a new word
word                  out  16     tx_clk, last good word
framing_error         out  1      tx_clk pulse, a word with a bad stop bit
====================  ===  =====  ============================================

mimo_top parameters:

========================  ============  ======================================
Parameter                 Default       Use
========================  ============  ======================================
TIM_CYCLES_PER_SLOT       125,000       slot length on tim_clk
TIM_CYCLES_PER_SECOND     125,000,000   PPS period on tim_clk
FLYWHEEL_CYCLES_PER_SLOT  125,000       slot length on tx_clk in fallback
STATUS_BIT_CYCLES         125           status bit on sclk
PHY_RESET_CYCLES          1,250,000     phy_reset_n low after tx_reset, 10 ms
LANE_RESET_GUARD_CYCLES   20,000        passed to lane_array
VERSION                   1             VERSION register
========================  ============  ======================================

Checks run
----------

tests/unit/timing_smoke runs slot_timing, ref_monitor and link_sequencer with
1,000-cycle slots and 10 slots per second, tx_clk 100 ppm slow. It covers the
first lock by the pair rule, a slot frame and a late slot, a missing pulse,
pulses 2 cycles early and late (taken) and 3 cycles early and late (flagged),
a missing pulse followed by a pulse half a slot late (one fault, recovery on
the next on-time pulse in the old phase), pulses a slot plus 2 cycles late
(not a candidate) and a slot plus 3 cycles late (taken, phase moved, one fault
at the next on-time pulse), a glitch while locked and one in fallback, a wrong
seconds word, a 20 us loss of tim_clk, forced fallback and a frozen seconds
word, and checks that both links take every command in the same cycle. A
model of the bridge's read port feeds the copy, and at every abort and
fallback command both links' copies must equal the bench's table.
tests/unit/link_framer_smoke captures a framer's words through reset, a slot
frame, a fallback frame, an abort in a payload and in every other part of a
frame, and a slot frame held behind a fallback frame, and check_frames.py
checks the frames and CRCs with zlib.crc32. Both pass in Verilator and in Icarus, and
each run.sh has a --bad mode that must fail. Neither covers the tolerance
steps of long outages, the rx_clk monitor, link_phy, status_receiver or
clock_reset.
