Design review
=============

There have been three design reviews: of the plan, of the plan again after
its first fixes, and of the specification as it now stands together with the
proposed recovery rule. The reviews only read the documents. Each case was
worked by hand or with small Python scripts that evaluate the specification's
formulas and budgets. Nothing was run on RTL. Every finding gives the case
that fails, in numbers. A covering test is named only where it exists in the
repository, otherwise the row says "not yet built".

First review of the plan
------------------------

All eight findings were accepted and the plan was changed to the fix shown.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An EBR gives one 36-bit read per cycle, so a bank that needs h_i and
       h_j each cycle drops to 2 CMAC per cycle: 18,816 cycles per problem,
       1.405 ms per lane and slot.
     - high
     - Row-by-row order. Row i is held in registers and h_j is streamed
       through the one read port, keeping 4 CMAC per cycle.
     - tests/unit/correlation_engine (``make unit``): 9,419 cycles at
       n = 48, that is 9,408 plus a fill of 11, held exact; run and passed
   * - 2
     - 18-bit channels need a 19-bit pre-sum in the three-multiplier form,
       so 24 multipliers per engine and 152 of 156 in the device.
     - high
     - Rebuilt channels are 17-bit I/Q, so every pre-sum fits 18 bits and
       104 multipliers hold.
     - ``make synth`` (flow/check_synth.py): 104 MULT18X18D and no
       fabric multiplier; run and passed
   * - 3
     - One exponent per problem leaves a user 40 dB down with 7 to 13 LSB of
       energy, giving -21 dB leakage, and scales the column norm to 16.
     - high
     - Each candidate is normalized with its own exponent at the rebuild.
       The exponent enters only the score and the gains.
     - runs/2026-12-21-model-quality.md (41.7 to 69.9 dB spread, column
       norms 0.99764 to 1.00213); near-far pairs of 40 to 60 dB in the
       correlation and selector unit testbenches; all run and passed
   * - 4
     - Loss at 0.10 ms into a slot. The frame in flight completes and the
       first marked header leaves about 900 us after the loss.
     - high
     - The sequencer aborts frames in flight and sends a short marked
       fallback frame that cancels queued frames.
     - ``tests/top/run.sh reference`` (loss in mid-frame and between
       frames, mark on both links in 0.20 to 1.16 us) and
       tests/unit/timing_smoke; run and passed
   * - 5
     - An early PPS at cycle 124,062,500 cuts slot 992 short and hides the
       missing pulse. A one-cycle glitch reads as a well-formed PPS.
     - high
     - While locked a PPS is taken only in a small window and with seconds
       one above the last. Anything else is a reference fault.
     - ``tests/top/run.sh reference`` (early, late, glitch, wrong seconds,
       glitch during recovery) and tests/unit/timing_smoke; run and passed.
       A late pulse just after a missing-pulse fault is taken as the
       recovery pulse and moves the phase, listed in the README
   * - 6
     - Loss of tim_clk resets the divider that shows its activity, so the
       reset is never released and recovery needs a reload.
     - high
     - Activity dividers are reset only at power-on. The monitor releases a
       loss reset after a run of good toggles.
     - ``tests/top/run.sh reference`` (clock stop and return) and
       tests/unit/timing_smoke; run and passed. Loss and return of rx_clk
       at top level is not yet built
   * - 7
     - Shadows applied on the slot tick land inside a lane's computation:
       problems 0 to 5 use old beams and problem 6 new ones.
     - medium
     - Lanes sample the shadows at slot acceptance. A new codebook is
       copied from a staging copy at acceptance.
     - ``tests/top/run.sh settings`` (a codebook downloaded between one
       slot's requests and committed after them, a floor written between
       slots, every word against the model): 409 passed; run outside CI
   * - 8
     - Two swapped RXD LOCATE lines or dp_clk at 9.375 MHz pass lint,
       testbench, synthesis and packing.
     - medium
     - Every LOCATE, IOBUF and FREQUENCY line is checked against the pin
       and clock tables.
     - tests/constraints/test_constraints.py (test_swapped_rxd_locates_fail,
       test_dp_clk_frequency_change_fails), run and passed

Second review of the plan
-------------------------

These five cases were raised against the plan after the first fixes. All five
fixes are in the specification and the RTL. The recovery rule of case 3 was
amended by findings 6 and 8 of the specification review below.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A bit error in the first-candidate index of a frame writes its
       candidates over valid ones before its FCS fails.
     - high
     - Frames are held whole in a two-frame buffer (2 EBRs) and reach the
       lane stores only after a good FCS.
     - tests/unit/ethernet_port_smoke (a bad FCS in a burst, every lane
       write compared, none from the bad frame) and ``make top-short``
       (bad-FCS copies of a request and a settings frame); run and passed.
       The frames are now held in a 4,096-byte ring
   * - 2
     - A weight frame aborted mid-payload and followed by a fallback frame
       cannot be told apart from weight data.
     - high
     - A payload-length header word. Weights saturate to +/-32,767 and
       0x8000 in a payload marks an abort.
     - tests/unit/link_framer_smoke (abort in the payload, the header and
       the CRC, a reset in the payload, weights of +/-32,767 never give
       0x8000) and ``tests/top/run.sh reference`` (a slot frame cut in
       mid-payload); run and passed
   * - 3
     - After a four-hour outage the board oscillator at 50 ppm has drifted
       0.72 s, or the endpoint has corrected its time, and the seconds
       match fails for ever.
     - high
     - Accept a PPS within +/-(1 + ceil(outage x 100e-6)) s of the counted
       seconds, or the second of two consistent PPS (proposed).
     - tests/unit/timing_smoke, outage group (6,000 s with the oscillator
       100 ppm slow and fast, a corrected time, a frozen word); run and
       passed
   * - 4
     - A slot accepted after three of twelve codebook download frames
       computes with a mix of old and new beams.
     - medium
     - CODEBOOK_COMMIT marks the staging copy complete. All four lanes copy
       it at the next acceptance and staging writes are refused meanwhile.
     - ``tests/top/run.sh settings``: the slot whose requests enclose the
       download computes with the old codebook, later slots with the new
       one, and a staging write after the commit is refused; 409 passed,
       run outside CI
   * - 5
     - With regularization, a user 42 dB weaker (exponent 7 lower) is
       loaded 2^14 = 16,384 times too lightly.
     - medium
     - The diagonal load is the noise register shifted by -2 s per member,
       with saturation.
     - tests/model/test_solver.py (regularized weights against the
       unscaled floating-point twin, load reference) and
       tests/unit/zf_solver (loaded solves, N = 4,096); run and passed

Review of the specification
---------------------------

The third review read the specification, the unit interfaces and the
proposed recovery rule. The findings are listed high first, then medium, then low.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Test that shows it
   * - 1
     - A full request frame (1,390 bytes), a 64-byte frame (a zero-count
       last frame or a one-operation register frame) and another full
       request. The third frame starts 12 + 8 + 64 + 12 + 8 = 104 byte times
       after the first ends, but the first frame's copy takes 339 writes and
       the short frame waits behind it. Both places are held, so three good
       candidates are lost or the frame being copied is overwritten.
     - high
     - Use the two EBRs as one 4,096-byte ring with a small descriptor FIFO.
       A frame that starts with less than 1,518 bytes free, or grows past
       1,518 bytes, is dropped whole and counted. Full, short, full needs
       2,844 bytes.
     - Top-level case with full, short and full frames at the minimum gap,
       and one 2,000-byte frame.
   * - 2
     - The DU writes 0x80000000 to a FALLBACK0 register (I = -32,768, the
       phase-pi entry of a full-scale beam). That payload word is 0x8000, so
       the receiver takes it for an abort and drops every fallback frame
       while the reference is lost.
     - high
     - Saturate both halves of FALLBACK0 and FALLBACK1 to +/-32,767 on write,
       and give this in the register table.
     - Write 0x8000 into both halves, force fallback and check that the
       receiver model applies -32,767.
   * - 3
     - A zero-count last frame has a 10-byte body that Ethernet pads to 46
       bytes, so an exact length rule drops it. The slot then waits for the
       next slot's first frame, about 0.64 ms later, giving
       0.64 + 0.89 = 1.53 ms latency, or for the cut-off.
     - medium
     - The body is 10 + 454 x count bytes, or 46 bytes where that is
       shorter. Register frames of 1 to 4 operations get the same rule.
     - Zero-count last frame closes its slot. A padded 2-operation register
       frame runs.
   * - 4
     - A codebook write to 0x1002 with data 0x00010F0F. One bit error flips
       address bit 12 to give 0x0002 (CONTROL), which resets rx, lanes,
       links and tim and forces fallback. The FCS fails only at the end of
       the frame, up to 11.6 us after the operation has run.
     - medium
     - Register frames wait in the frame buffer and run only after a good
       FCS. A bad frame gets no response and is counted.
     - Register frame with a bad FCS changes no register and gets no
       response.
   * - 5
     - CUTOFF is a shadow, but the late rule runs on the receive side before
       any acceptance. With lead 4 the DU writes 1 and sends slots 2 ahead.
       Under the sampled lead every request is late, no slot opens or
       closes, and no acceptance ever samples the new value.
     - medium
     - CUTOFF is a plain register that the receive side uses for every
       request after the write.
     - Lower CUTOFF from 4 to 1 in traffic and send requests 2 slots ahead.
   * - 6
     - The window is 1 + ceil(outage x 100e-6) = 2 s for any outage under
       10,000 s. An endpoint pulsing with a frozen word S faults at t = 1,
       and at t = 2 the counter reads S + 2, so S is accepted and the
       counter is loaded back to S. This repeats every 2 s. Weights run half
       the time on a stale reference and slot numbers step back 2,000.
     - medium
     - Compare with the flywheel second nearest the pulse (rounded with its
       phase) within round(outage x 100e-6). That is 0 s below 5,000 s and
       1 s for four hours (drift 0.72 s).
     - Frozen-word PPS stays in fallback. A four-hour outage at +50 and
       -50 ppm recovers on the first PPS.
   * - 7
     - The specification does not say what a reset of one domain does. An rx
       reset at write 150 of a frame's 339 leaves candidates 4 and 5 valid
       with stale coefficients, because info words go first. A lane reset at
       word 1,000 of the codebook copy leaves beams 63 to 127 old. A link
       reset in a payload leaves the device counting up to 7,168 words, so
       a fallback frame within the next 57 us is swallowed.
     - medium
     - An rx reset clears the collecting buffer's valid flags and counts
       the slot. The commit stays pending until a copy ends, and a copy
       restarts at word 0. A framer leaving reset sends one 0x8000 before
       its first sync.
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends.
   * - 8
     - Nothing is counted before the first lock. If the counter starts at
       zero, a power-up glitch on pps_utc (read as a well-formed PPS with
       word 0) passes the window in the first 2 s and sets the slot phase
       until the next real PPS faults.
     - low
     - After power-on only the two-PPS path can lock.
     - Glitch 1 s after power-on, then real PPS. Lock comes on the second
       real pulse.
   * - 9
     - One bit error turns the abort word into 0x8001, a legal weight. The
       receiver then counts the remaining payload, swallows the 40-word
       fallback frame, and sees the mark only on the next flywheel slot,
       up to 1 ms after the flag.
     - low
     - Send the abort word twice and the fallback frame twice (80 words,
       0.64 us). The receiver ignores the extra 0x8000 while hunting.
     - Receiver model with one flipped bit in the first abort word shows
       the mark within 10 us.
   * - 10
     - CUTOFF accepts 0, so requests are taken until their own slot starts
       and a slot closed at its cut-off gets its weights 0.89 ms after that
       slot began. Lead 1 is the smallest that works. A slot delayed behind
       the previous one then still finishes 0.29 ms before its own slot.
     - low
     - CUTOFF ranges from 1 to 15, and a write of 0 is refused with a
       status.
     - Register test writing CUTOFF = 0.
   * - 11
     - A refused staging write answers "status 1 in the response's reserved
       byte", and both the header and every operation have one. Take a
       180-operation frame with the commit at operation 90 and staging
       writes after it. One header byte cannot say which writes were
       refused.
     - low
     - The status goes in each operation's reserved byte. The header byte
       stays zero.
     - That frame. Operations 91 to 180 return status 1.
   * - 12
     - Decisions and register responses need a destination address. No
       register holds the DU's address and no rule names one, nor which
       destinations the receive side accepts or the MAC reset value. The
       first decisions frame after power-on cannot be checked.
     - low
     - Reply to the source address of the last good request or register
       frame. Accept the own address and broadcast, and give the reset
       value.
     - Top-level check of the destination of the first decisions frame.
   * - 13
     - The late rule needs the 16-bit local slot number on rx_clk, and no
       crossing carries it. A bare two-flop sample at 0x00FF to 0x0100 can
       read 0x01FF, so a request for slot 0x0101 with lead 2 is judged late.
     - low
     - List the crossing and pass the slot number as a held word with a
       toggle (handshake_cross).
     - Crossing unit test at random phase around every slot boundary.

Status of these findings at the time of writing:

==  =========================================================================
#   Status and covering test
==  =========================================================================
1   fixed (4,096-byte ring); tests/unit/ethernet_port_smoke full, short and
    full at the minimum gap, two ring overfills; run and passed
2   fixed (FALLBACK writes saturate); receiver-side check not yet built
3   fixed (padded bodies allowed); directed test not yet built
4   fixed (register frames run after a good FCS); ``make top-short`` sends a
    bad-FCS settings frame; run and passed
5   fixed (CUTOFF applies at once); directed test not yet built
6   fixed (nearest second, round(outage x 100e-6)); tests/unit/timing_smoke;
    run and passed
7   specified; rx reset in ``make top-short``, lane, link and tim resets
    alone in ``tests/top/run.sh resets`` (596 passed); a tx reset alone
    cannot be made; the protocol models found further reset races
    (verification.rst, "Protocol models")
8   fixed (only the pair rule locks after power-on); tests/unit/timing_smoke;
    run and passed
9   fixed (abort and fallback twice); tests/unit/link_framer_smoke; the
    flipped-bit receiver case not yet built
10  fixed (a CUTOFF of 0 is refused); tests/unit/ethernet_port_smoke
11  fixed (status in each operation); tests/unit/ethernet_port_smoke
12  fixed (reply to the last good frame's source); ``make top-short``
    compares every response byte; run and passed
13  fixed (held word across the crossing); crossing test not yet built
==  =========================================================================

We checked these areas and found them sound. The pin table agrees with the
device's I/O database (42 ports, all banks and pin functions match, true LVDS
outputs on A pins of banks 2 and 7, 100-ohm input termination only in banks 2,
6 and 7, which have it). The message sizes fit a standard frame (request 1,390
bytes, largest register frame 1,468, decisions frame 1,204). We ran the
reciprocal square root over every value of z >> 16 at both ends of its range,
and its worst relative error is 9.3e-5. Every operand fits an unsigned 18-bit
multiplier input (y1 at most 2^17, h at most 132,080). The seed table that the
generator writes equals the specification's formula. The selector's scales
give the shift 37 - a, and the score key has at most 30 bits because the top
mantissa bit is always set. A stored correlation entry is at most
2^38 / 2^22 = 65,536, and the three-multiplier pre-sums of 17-bit channels fit
18 bits when the conjugate is folded into the formula. The load
sigma^2 x 2^(-2 s) follows from
(S^-1 G_s S^-1 + sigma^2 I)^-1 = S (G_s + sigma^2 S^2)^-1 S with
S = diag(2^-s). The framers' buffers have one write port, fed by lane_control,
and their buffer return holds the lanes when both halves are full.

The solver steps and gain format were not checked, because the arithmetic
document was still being written. Neither were the quality figures (no model
run), the LUT counts, the status pair format or the flash updater.

Budgets
-------

All figures are at 48 candidates per carrier.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Budget
     - Arithmetic
     - Result
   * - Ethernet per slot
     - Candidate 2 + 4 + 14 x 8 x 4 = 454 bytes. Frame 14 + 10 + 3 x 454 + 4
       = 1,390 bytes, 1,410 with preamble and gap. 32 x 1,410 x 8 ns.
     - 45,120 bytes, 361 us, 361 Mb/s
   * - Frame buffer delay
     - The last frame is copied after its FCS: 3 info and 3 x 112
       coefficient writes at 125 MHz.
     - 339 cycles, 2.7 us
   * - Rebuild per problem
     - 48 x 16 ports x 4 beams, one codebook read feeding both
       polarizations, at 93.75 MHz.
     - 3,072 cycles, 32.8 us
   * - Correlation per problem
     - 48 x 49 / 2 = 1,176 entries x 8 cycles at 93.75 MHz, 7 per lane.
     - 9,408 cycles, 100.4 us, 702.5 us per lane
   * - Selector per problem
     - Sum over k of (47 - k)(k + 3) with four multipliers in the
       four-multiplier form (r is 18 bits), plus 8 x 88 for scans and rsqrt.
     - about 2,924 cycles, 39 us (inside 100.4 us)
   * - Solver per problem
     - Plan figure, not recomputed.
     - about 2,900 cycles, 30.9 us
   * - Lane occupancy per slot
     - Codebook copy 2,048 cycles (21.8 us) + 32.8 + 702.5 + 39.0 + 30.9.
     - 827 us of 1,000 (805 without a copy)
   * - Latency, isolated
     - 2.7 + 0.2 hand-over + 827 + 0.2 command + 57.4 link frame.
     - 888 us of 1,500
   * - Latency, back to back
     - The next slot ends 361 us after the previous one and waits until
       830 us, then 830 + 827 + 0.2 + 57.4 - 361.
     - 1,354 us of 1,500
   * - Link frame
     - 2 + 4 + 7,168 + 2 = 7,176 words at 125 MHz. Fallback frame 40 words.
     - 57.4 us, fallback 0.32 us
   * - Fallback flag to mark
     - 1 us loss detection + 0.1 us command + 3 header words, 1 abort word
       and the 40-word fallback frame at 8 ns.
     - about 1.5 us of 10 us
   * - EBR
     - 180 in the plan (the 4-EBR staging copy is among the bridge's 10) +
       2 for the frame buffer. Framer half 3,584 x 32 = 7 EBRs.
     - 182 of 208 (87.5 %)
   * - Multipliers
     - 4 x (6 + 12 + 4 + 4). The score key shares the selector's four and
       the noise shift uses none.
     - 104 of 156 (67 %)
   * - Pins
     - 28 single-ended ports + 14 differential ports x 2.
     - 56 of 259 user I/O
