Design review
=============

There have been thirteen design reviews: of the plan, of the plan again after
its first fixes, of the specification as it now stands together with the
proposed recovery rule, of the change that gives each pair of lanes one
shared selector and solver, of the change that shares only the selector
between the lanes of the same subbands on the two carriers, of a change
that would hold the fallback beam in distributed RAM, of the board units
(flash updater, PHY management and link status), of two plans for the lane
reset, the second of which was built, of two changes that copy the
fallback table serially, of the plan that carries tx_reset on a primary
clock network, and of the status receiver's break, the framer's write port
and the growth floor's offer. The first three only read the documents, and each
case was worked by hand or with small Python scripts that evaluate the
specification's formulas and budgets. The fourth and fifth also read the
lane RTL and ran schedule models, and the fourth ran one unit test, as
their sections say. Every finding
gives the case that fails, in numbers. A covering test is named only where it
exists in the repository, otherwise the row says "not yet built". Findings
that came from a run rather than a review, where two rules of the documents
contradict each other, are listed after the review of the fallback beam.
Outside the reviews of the board units and of the serial table copy,
whose sections say what was run, each row's covering test was checked to
exist, and its figures against the latest run records and a
rerun of the unit, smoke, short, settings, resets and reference runs and of
synthesis on the design as built. The figures of the long, load, latency
and quality runs come from their records and were not run again.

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
       104 multipliers hold (96 as built, since two selectors are shared).
     - ``make synth`` (flow/check_synth.py): 96 MULT18X18D and no fabric
       multiplier, the plan's 104 less the 4 of each of the two selectors
       that the lanes share; run and passed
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
       frames, mark on both links in 0.21 to 1.19 us, 2,331 passed) and
       tests/unit/timing_smoke; run and passed
   * - 5
     - An early PPS at cycle 124,062,500 cuts slot 992 short and hides the
       missing pulse. A one-cycle glitch reads as a well-formed PPS.
     - high
     - While locked a PPS is taken only in a small window and with seconds
       one above the last. Anything else is a reference fault.
     - ``tests/top/run.sh reference`` (early, late, glitch, wrong seconds,
       glitch during recovery) and tests/unit/timing_smoke, which also
       covers pulses half a slot and a slot and 2 or 3 cycles late after a
       missing pulse; run and passed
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
       slot's requests and committed after them, a floor written during a
       codebook copy, noise written after an acceptance and between a
       slot's carriers, every word against the model): 644 passed, 0
       failed; run outside CI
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
       (bad-FCS copies of a request and a settings frame, 356 passed); run
       and passed. The frames are now held in a 4,096-byte ring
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
       100 ppm slow and fast, 4,000 s at 150 ppm slow, a corrected time, a
       frozen word, 7 passed); run and passed
   * - 4
     - A slot accepted after three of twelve codebook download frames
       computes with a mix of old and new beams.
     - medium
     - CODEBOOK_COMMIT marks the staging copy complete. All four lanes copy
       it at the next acceptance and staging writes are refused meanwhile.
     - ``tests/top/run.sh settings``: the slot whose requests enclose the
       download computes with the old codebook, later slots with the new
       one, and staging writes while the commit is pending and during the
       copy are refused; 644 passed, 0 failed, run outside CI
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

Status of these findings on the design as built:

==  =========================================================================
#   Status and covering test
==  =========================================================================
1   fixed (4,096-byte ring); tests/unit/ethernet_port_smoke full, short and
    full at the minimum gap, two ring overfills; run and passed
2   fixed (FALLBACK writes saturate); ``tests/top/run.sh settings`` writes
    both tables with halves of -32,768, reads back -32,767 and compares
    every fallback frame on both links with the saturated beam; 644 passed
3   fixed (padded bodies allowed); tests/unit/candidate_handover closes each
    of its 120 slots with two zero-count last frames of 64 bytes, and
    tests/unit/ethernet_port_smoke runs the padded three-operation register
    frame of interface.rst; run and passed. No two-operation frame is sent
4   fixed (register frames run after a good FCS); ``make top-short`` sends a
    bad-FCS settings frame; run and passed
5   fixed (CUTOFF applies at once); tests/unit/cutoff_change lowers CUTOFF
    from 4 to 1 and raises it again in traffic, with each request at the
    minimum gap behind its write; run and passed
6   fixed (nearest second, round(outage x 100e-6)); tests/unit/timing_smoke;
    run and passed
7   specified; rx reset in ``make top-short``, lane, link, link 0 and tim
    resets alone in ``tests/top/run.sh resets`` (625 passed, 0 failed); a
    tx reset alone cannot be made; the protocol models found further reset
    races, all fixed as built (verification.rst, "Protocol models")
8   fixed (only the pair rule locks after power-on); tests/unit/timing_smoke;
    run and passed
9   fixed (abort and fallback twice); tests/unit/link_framer_smoke, and
    tests/unit/link_abort_flip flips each bit of the first abort word (mark
    at most 144 ns after the command); run and passed
10  fixed (a CUTOFF of 0 is refused); tests/unit/ethernet_port_smoke
11  fixed (status in each operation); tests/unit/ethernet_port_smoke
12  fixed (reply to the last good frame's source); ``make top-short``
    compares every response byte; run and passed
13  fixed (held word across the crossing); tests/unit/slot_cross steps the
    slot number through all 65,536 values at random phase with 6 ns of bit
    skew; run and passed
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

All figures are at 48 candidates per carrier. The last column gives the
figure of the design as built and where it comes from, or says that no run
gives it.

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - Budget
     - Arithmetic
     - Result
     - As built
   * - Ethernet per slot
     - Candidate 2 + 4 + 14 x 8 x 4 = 454 bytes. Frame 14 + 10 + 3 x 454 + 4
       = 1,390 bytes, 1,410 with preamble and gap. 32 x 1,410 x 8 ns.
     - 45,120 bytes, 361 us, 361 Mb/s
     - the same message format (specification, Ethernet messages); the
       line time is not measured alone
   * - Frame buffer delay
     - The last frame is copied after its FCS: 3 info and 3 x 112
       coefficient writes at 125 MHz.
     - 339 cycles, 2.7 us
     - frames now wait in a 4,096-byte ring; not measured alone
   * - Rebuild per problem
     - 48 x 16 ports x 4 beams, one codebook read feeding both
       polarizations, at 93.75 MHz.
     - 3,072 cycles, 32.8 us
     - 3,126 cycles (64 n + 54), tests/unit/channel_rebuild
   * - Correlation per problem
     - 48 x 49 / 2 = 1,176 entries x 8 cycles at 93.75 MHz, 7 per lane.
     - 9,408 cycles, 100.4 us, 702.5 us per lane
     - 9,419 cycles, tests/unit/correlation_engine
   * - Selector per problem
     - Sum over k of (47 - k)(k + 3) with four multipliers in the
       four-multiplier form (r is 18 bits), plus 8 x 88 for scans and rsqrt.
     - about 2,924 cycles, 39 us (inside 100.4 us)
     - at most 2,524 sel_clk cycles at n = 48 (2,532 with stalls) against
       a bound of 3,700, tests/unit/greedy_selector
   * - Solver per problem
     - Plan figure, not recomputed.
     - about 2,900 cycles, 30.9 us
     - 4,025 cycles at K = 8 and 4,943 with a noise load, against a bound
       of 5,000, tests/unit/zf_solver
   * - Lane occupancy per slot
     - Codebook copy 2,048 cycles (21.8 us) + 32.8 + 702.5 + 39.0 + 30.9.
     - 827 us of 1,000 (805 without a copy)
     - not measured; the codebook copy takes 21.8 us (settings run)
   * - Latency, isolated
     - 2.7 + 0.2 hand-over + 827 + 0.2 command + 57.4 link frame.
     - 888 us of 1,500
     - 899.6 to 927.1 us over 20 slots, ``make long``
       (runs/2026-12-21-shared-selector.md)
   * - Latency, back to back
     - The next slot ends 361 us after the previous one and waits until
       830 us, then 830 + 827 + 0.2 + 57.4 - 361.
     - 1,354 us of 1,500
     - not the worst case (shared back-end review, row 2). Worst pair
       1,426.5 us in the schedule model and 1,405.4 us at top level,
       ``make latency`` (runs/2026-12-22-top-latency.md)
   * - Link frame
     - 2 + 4 + 7,168 + 2 = 7,176 words at 125 MHz. Fallback frame 40 words.
     - 57.4 us, fallback 0.32 us
     - 7,168 payload words in every slot frame of ``make top-short``;
       fallback frames carry 32 weight words
   * - Fallback flag to mark
     - 1 us loss detection + 0.1 us command + 3 header words, 1 abort word
       and the 40-word fallback frame at 8 ns.
     - about 1.5 us of 10 us
     - 0.21 to 1.19 us on both links for eight faults, ``make reference``
       (2,331 passed)
   * - EBR
     - 180 in the plan (the 4-EBR staging copy is among the bridge's 10) +
       2 for the frame buffer. Framer half 3,584 x 32 = 7 EBRs.
     - 182 of 208 (87.5 %)
     - 182 DP16KD, ``make synth``
   * - Multipliers
     - 4 x (6 + 12 + 4 + 4). The score key shares the selector's four and
       the noise shift uses none.
     - 104 of 156 (67 %)
     - 96 MULT18X18D, ``make synth``, with two shared selectors
   * - Pins
     - 28 single-ended ports + 14 differential ports x 2.
     - 56 of 259 user I/O
     - 42 ports, 14 of them LVDS, in constraints/pins.csv, checked by
       ``make constraints-test``

Review of the shared back-end
-----------------------------

In the changed plan lanes 0 and 1 share one greedy_selector, group FIFO and
zf_solver, and lanes 2 and 3 share the other. A grant picks the lane whose
matrix store the selector takes next, and the solver routes its channel
reads, chan_release, weights and decision records by the problem p of group
word 0 (lane p / 7). We read the changed plan, the specification, lane.rst,
selector.rst, solver.rst and the RTL of the lane units and lane_control. We
ran tests/unit/zf_solver_smoke in a build folder of our own on its sixteen
generated problems, which pass (K = 8 takes 3,985 cycles with zero noise
and 4,903 with a nonzero noise register). The schedule was worked with a
time-stepped Python model of the four lanes, which is not committed. It uses
the measured unit times (rebuild 3,126 and correlation 9,419 dp_clk cycles
at n = 48, selector 2,524 sel_clk cycles, channel copy about 311 dp_clk
cycles), accepts a slot only when all four lanes are ready, as lane_control
does, holds a channel half until the solver's copy and a matrix half until
the selector's last group word, and limits the group FIFO to 64 words. It
gives the plan's figures to within 1.6 us (isolated slot 919.4 us, slot
behind another 1,261.7 us, own back-ends 876.9 and 1,219.2 us). Selector
times at other values of n come from the cycle formula of selector.rst and
were not measured.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a nonzero noise register the solver takes 4,903 dp_clk cycles
       (52.3 us) at K = 8, not the 3,985 that the plan counts with the loaded
       path included. Two problems then need 104.6 us of solver per 100.5 us
       correlation period, so the solver paces the pair. Two slots are sent
       back to back with 48 candidates on carrier 0 and none on carrier 1,
       and the second slot's requests end 181.2 us after the first's. The
       second slot's last weight word leaves 1,514.8 us after its last byte.
       With 8 candidates on carrier 0, all chosen, none on carrier 1 and the
       slots 30.9 us apart, it leaves after 1,514.5 us, because the two
       slots' 28 solves alone take 1,464 us. Own back-ends give 1,409.0 and
       782.3 us in these cases.
     - high
     - Bring the loaded solve at K = 8 down to at most 4,711 cycles (192
       fewer), for example by issuing the independent ops of NOISE_LOAD,
       LAMBDA and the loaded phases into the drain waits of the phases
       before them, or keep one solver per lane. At 4,711 cycles the model
       gives 1,459 us in both cases.
     - Not built. Each lane keeps its own solver (outcome below).
       tests/unit/zf_solver now measures 4,943 cycles for a loaded solve at
       K = 8, and ``make load`` regularizes every solve at top level
       (1,433 passed, runs/2026-12-22-top-load.md)
   * - 2
     - The plan's worst case, a full slot behind another, is not the worst.
       The second slot starts when the lanes have rebuilt the first,
       whatever its own request time, so a second slot with fewer
       candidates on the other carrier ends its requests sooner and waits
       longer. With zero noise and the measured unit times, 48 + 0
       candidates 181.2 us behind a slot with 48 on carrier 0 give
       1,441.7 us (plan 1,260.1 us), and 8 + 0 candidates 30.9 us behind
       give 1,240.7 us. Own back-ends already give 1,399.2 us in the first
       case, which the specification's 1,210.2 us also misses.
     - medium
     - The specification's latency table takes the shortest request time of
       the second slot, 181.2 us for 48 + 0 and 30.9 us for 8 + 0
       candidates, and the long top-level run adds both pairs of slots.
     - tests/model/test_schedule.py (every ordered pair of slots with the
       second one's own request time) and ``make latency``, which plays
       the model's five worst pairs, 48 + 0 behind 48 + 8 first, with the
       second slot's requests right behind the first's (1,539 passed with
       and without a load, worst 1,405.4 us,
       runs/2026-12-22-top-latency.md). No 8 + 0 pair runs at top level
   * - 3
     - The plan's unit limits (selector 3,768 sel_clk, solver 4,711 dp_clk
       cycles per problem, half a correlation period each) keep the pair's
       load below one but do not keep the bound. With both units at those
       limits the 48 + 0 case of row 2 takes 1,496 to 1,501 us in the model,
       and the solver as built exceeds its limit by 192 cycles (row 1).
       Today's limits of 7,000 and 9,408 cycles give 1,696 us for an
       isolated slot on a shared back-end, and at one slot per millisecond
       each slot leaves 405 us later than the one before. They also fail
       with own back-ends, 1,510 to 1,517 us behind a full slot against the
       specification's 1,334.0 us, because a channel half is free only
       after the solver's copy, and that copy must end within 67.1 us of
       its correlation for the rebuild of problem i + 2 to be done when
       correlation i + 1 ends.
     - medium
     - The unit testbenches allow the selector 3,000 sel_clk cycles (40.0 us,
       measured at most 2,524) and the solver 4,711 dp_clk cycles (50.3 us)
       per problem, at n = 48 and K = 8 with a nonzero noise register. With
       both units at these limits the model gives 1,285 us behind a full
       slot, 1,465 us for 48 + 0 and 1,459 us for 8 + 0. The specification
       derives the limits from these cases, not from half a correlation
       period.
     - CYCLE_LIMIT of tests/unit/greedy_selector, now 3,700 at n = 48 and
       scaled with n (shared selector review, row 1), and of
       tests/unit/zf_solver, now 5,000. Both pass (``make unit``), and the
       schedule model at these limits gave 1,485.5 us
       (runs/2026-12-22-top-latency.md) and gives 1,499.6 us since the
       solver's one-cycle output register widened the near-tie window
   * - 4
     - zf_solver samples its noise input in the cycle in which it takes word
       0, which is the edge at which the plan registers the solver's lane.
       A noise multiplexer driven by that register still holds the previous
       group's lane. The groups of a pair alternate between the lanes, and
       when lane 0 leads, as in the model, p = 7 (lane 1, place 0) follows
       p = 0 and is looked up in lane 0's table at place 7, past the end of
       its seven entries, in every slot (p = 21 likewise in lane 2's).
       With a nonzero noise register its loaded weights differ from the
       model. The other problems read the other lane's entry for the same
       carrier, which is wrong only when the two lanes hold different slots
       and the noise changed between them.
     - medium
     - Decode the lane from bits [4:0] of the word at the FIFO head while
       the solver waits for word 0, as lane.sv does with group_first. Use
       it for the noise lookup in that cycle and register it for the
       channel reads and chan_release.
     - No longer applies, because each lane has its own solver and noise
       lookup. ``tests/top/run.sh settings`` changes NOISE0 and NOISE1
       after an acceptance and between one slot's carriers, and every word
       matches the model (644 passed)
   * - 5
     - The plan does not say that only the granted matrix store sees
       problem_ready. Both offers are valid and the selector takes lane 0's.
       If lane 1's handshake_cross also sees ready, its word is taken, its
       half goes to HALF_SELECTOR with one release outstanding, and no
       release ever comes. Its problem has no decision, the slot is never
       done, and lane 1 runs on one matrix half until the next lane reset.
     - low
     - Each store's problem_ready is the selector's problem_ready with the
       grant for that lane. One grant signal drives problem_valid, half,
       count, id, floor and the gated ready in the same cycle, and
       matrix_release goes to the owner only.
     - tests/unit/shared_selector_smoke, case 1 (8 takes with both lanes
       offering) and case 3 (releases to the owning lane in order), 14
       passed over both lane pairs. Offers that rise in the same cycle or one
       cycle apart are not placed on purpose

Checked and found sound. At one slot per millisecond with 48 + 48
candidates every slot's latency stays at 919.4 us (963.7 us with a nonzero
noise register) over eight slots in the model. With K = 1 everywhere the
shared back-end costs 6.4 us (815.4 us isolated, 1,157.8 us behind a full
slot). A codebook commit adds 21.8 us to an isolated slot and nothing to a
slot behind another, because the copy falls inside lane 0's last
correlation. The plan's model lets each lane take its next slot alone.
lane_control waits for all four lanes, so lane 1's lag moves the acceptance
of a slot behind a full one to 655.8 us (613.2 us with own back-ends), and
the two models differ by only 1.6 us in latency. Both lanes
of a pair serve one carrier, so they always have the same n, and the other
carrier's count changes only the request time (row 2). Lane 1's third
correlation starts 12.9 us late once, because its rebuild waits for the
channel half that the second solve of the pair frees. After that lane 1 runs
12.9 us behind lane 0 with its correlations back to back, its problems reach
the selector after lane 0's, and its last solve ends 42.5 us after lane 0's,
so the pair cannot drift further apart. Its matrix halves come back at least
45 us before correlation i + 2 needs them. A 64-word group FIFO holds one K = 8
group (45 words) and 19 words of the next, and FIFOs of 128 and 4,096 words
give the same latencies, because the solver takes each waiting group before
the selector has finished the next. matrix_release leaves one cycle after
the last group word enters the selector's own output FIFO, and problem_ready
rises at least two cycles later, so the owner cannot change before the
release has been routed. The selector samples problem_floor only at the
handshake. chan_release is registered after the lane register is written,
and the solver takes no new group until its weights and record have left,
so it always reaches the lane of its group. Within a lane the problems pass
the selector, the FIFO and the solver in order, so the oldest-taken-half
release and the drop rule still pick the right half. A settings entry is
rewritten only when problem q + 7 is issued, which needs the release of
q + 5 and therefore comes after q has left the solver, so the tag lookups by
p stay right when the two lanes of a pair hold different slots. The pair's
decision route is held from word 0 to decision_last, and lane_control's
lock ends on the same handshake. lane_control assumes nothing about how many
lanes of a pair are valid. Its four-way weight round robin and decision poll
take any mix, and slot done counts 28 records and 7,168 weights per tag in
any order. dp_reset and sel_reset come from the same sources in
clock_reset, so the window after a release in which a selector reset alone
would hold a channel half cannot occur. A release for a problem taken
before a dp reset is still swallowed in the owner's matrix store, and rx and
tx resets do not reach the back-end. The lane bit p >= 7 (2 pair + 1), the
area saving of 2 x (5,409 + 4,854 + 430) = 21,386 LUT4-equivalents, 88
multipliers and 10 fewer EBRs follow from the figures given. Not checked:
the timing of the 136-bit channel read multiplexer and the LUT figure after
the change (no synthesis was run), and drifting clocks between the two
lanes of a pair.

Outcome. Row 1 ended this version of the change: we kept a solver in every
lane and shared only the selector (next section). Rows 2 and 3 went into
model/schedule.py, which now takes the worst case over every ordered pair of
slots with the second one's own request time, and into the unit limits of
the next section. Row 4 no longer applies, because each lane keeps its own
solver and noise lookup. Row 5 is built into shared_selector, which sends
problem_ready to the granted store only.

Review of the shared selector
-----------------------------

The plan was changed again after the review above. Each lane now keeps its
own group FIFO and zf_solver, and only the greedy_selector is shared, by
lanes s and s + 2, which hold the same subbands of the two carriers. The
group goes to lane s + 2 when its problem p is 14 or more and to lane s
otherwise. We read the changed plan, the specification (units, sizes and
margins, resets of one domain, request rules), lane.rst, selector.rst,
solver.rst, the cycle bounds of verification.rst, and the proposed
shared_selector.sv, lane.sv, lane_array.sv, model/schedule.py and
tests/model/test_schedule.py. The model's test passes (five cases). We also
ran a copy of the model with three additions: the two slots of a pair may
have different candidate counts, a group is only finished once the lane's
64-word FIFO and the selector's own 8-word FIFO hold it, and the selector
time may be set per n. Each second slot follows its first by its own request
time, 361.0 us x (n0 + n1) / 96, which is the shortest gap it can have. No
RTL was simulated or synthesized.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The selector testbench checks one CYCLE_LIMIT of 3,765 sel_clk cycles
       against every problem, so it passes a selector that takes 3,765
       cycles at n = 8 or n = 1. The model's run at the limits instead scales
       the n = 48 figure down with n (855 cycles at n = 8). With every
       selection at 3,765 cycles, a slot at 48 + 8 candidates followed
       184.3 us later by one at 48 + 1 leaves its last weight word 1,734.6 us
       after its last byte with a noise load and 1,735.6 us without. The
       carrier 1 lane takes half of the selector that the n = 48 lane needs,
       so the rebuild of problem i + 2 of lane s ends about 36 us after
       correlation i + 1. One selector per lane gives 1,426.4 us at
       the same limits. The n = 48 limit is also exactly half a correlation
       period, so two selections at the limit leave 5 sel_clk cycles per
       period for both takes.
     - medium
     - Make the selector's limit depend on n. We suggest 3,700 x f(n) /
       f(48), rounded up, with f the cycle sum of selector.rst at its upper
       figures (2n + 16 to load, 16 per decision, ceil(m / 3) L + 26 per
       pass and K (K + 1) / 2 + K + 6 to output). This gives 61 cycles at
       n = 1, 870 at n = 8, 1,993 at n = 24 and 3,700 at n = 48. The
       model's run at the limits uses the same figures, and with the solver
       at 5,000 - 256 (8 - K) it gives at most 1,448.6 us, 48 + 48 followed
       by 8 + 48 with the FIFO stall of row 2. The solver's single limit
       does no such harm, because each lane has its own solver (1,409.9 us
       with every solve at 5,000 cycles).
     - tests/unit/greedy_selector checks each case against
       3,700 x f(n) / f(48) (78 cycles at n = 1, 1,429 at n = 16, 3,700 at
       n = 48; 43 passed), and tests/model/test_schedule.py holds the model
       at those limits under 1,500 us (1,485.5 us, and 1,499.6 us since the
       near-tie window grew to 3.14 us); run and passed
   * - 2
     - The plan says that the lanes contend only when both carriers are
       loaded. At 48 + 8 candidates with a noise load, the n = 8 lane is paced
       by its solver (52.3 us a problem against 9.2 us of rebuild and
       correlation). While it solves problem q, group q + 1 (45 words) waits
       in its FIFO and group q + 2 fills the other 19 words and the
       selector's 8-word FIFO. The selector then stays in its output for
       most of the solve, and lane s's n = 48 problem waits behind it. The
       plan's model has no FIFO limit. With the 64-word FIFO added, an
       isolated 48 + 8 slot takes 895.6 us (plan model 886.1), 48 + 8 behind
       48 + 8 takes 1,404.8 us (1,378.8), and 48 + 8 followed by 48 + 0
       takes 1,418.3 us, above the plan's worst case of 1,408.9 us. The
       effect depends on phase and comes and goes when the copy time moves
       by 0.1 us. Over copy times of 3.0 to 3.4 us and 5 to 16 candidates
       on carrier 1 it costs at most 26.1 us, and the worst latency is
       1,418.4 us.
     - low
     - Give each lane's group FIFO 128 words (DEPTH_LOG2 = 7). A lane has at
       most two groups waiting, because problem q + 2 is not rebuilt until
       the solver has copied problem q, so 90 words always fit and the
       selector never waits for a FIFO. The model then gives 1,408.9 us in
       every case. Otherwise the model must carry the FIFO limit and the
       plan's worst case becomes 1,418.4 us.
     - model/schedule.py holds a group until it fits in its lane's FIFO
       (outcome below). ``make load`` sends 48 + 8 and 8 + 48 slots with
       NOISE0 = 2,048 and NOISE1 = 3,072 (1,433 passed,
       runs/2026-12-22-top-load.md), and ``tests/top/run.sh settings``
       fills lane 0's FIFO to 64 of 64 words with the room flag holding
       the selector (644 passed)
   * - 3
     - The model's selector time is a sum that counts n cycles for the load,
       where selector.rst gives 2n + 16, scaled so that n = 48 gives 2,524. That is below
       the unit at small n: 24.7 cycles at n = 1, where the testbench
       measured 49, and 573 at n = 8, where selector.rst's figures give 599.
       verification.rst also records up to 2,540 selector cycles at n = 48
       and 4,006 solver cycles at K = 8 without a load, against the model's
       2,524 and 3,985. The solver releases its channel half after the 45
       group words and 32 cycles per member, about 3.3 us, where the model
       takes 3.0 us. Together these raise the worst case by 0.4 us, to
       1,409.3 us. The solver times for K < 8 are safe, because 3,985 - 256
       (8 - K), plus 918 with a load, is above every row of solver.rst
       (K = 1: 2,193 and 3,111 against 498 and 604; K = 7: 3,729 and 4,647
       against 3,178 and 3,938).
     - low
     - Take the selector time from selector.rst's sum at its upper figures
       plus 8 cycles (50 at n = 1, 607 at n = 8, 2,556 at n = 48), the
       solver's 4,006 cycles at K = 8 and a copy of 3.36 us. The model's
       test checks that no unit time is below a measured row.
     - tests/model/test_schedule.py checks the model's unit times against
       measured rows (it fails when the load term is lowered by 20
       cycles). The selector rows hold (at most 2,532 cycles at n = 48
       against 2,540 in the test). The solver rows do not. The test keeps
       4,006 and 4,903 cycles, but tests/unit/zf_solver now measures 4,025
       and 4,943, 19 cycles above the model's 4,006 and 4,924. With 4,025
       cycles the model's worst pair goes from 1,426.5 to 1,427.8 us (a run
       of the model, not committed)

Checked and found sound. shared_selector.sv drives problem_ready, problem
valid, half, count, id and floor from one grant, changes the owner only at a
take, and sends the read strobes and the release to the owner only.
greedy_selector samples count, id, half and floor only at that handshake,
and the floor comes from the granted lane's own table. The header carries
the global p (the lane's base plus its place). Lane s holds p = 7s to 7s + 6
and lane s + 2 holds p = 7s + 14 to 7s + 20, so the compare p >= 14 routes
both pairs correctly, where bit 4 alone would send p = 14 and 15 to lane 0.
The route is held from the header to group_last, so a full FIFO on the other
lane cannot split a group, and a K = 0 group is its own last word. Within a
lane the store offers its halves in order and the selector takes one problem
at a time, so groups reach the lane's FIFO and solver in order. The
matrix half of problem i comes back at most 2 x 33.7 = 67.3 us after its
correlation, against the 100.4 us before correlation i + 2 needs it. The
channel half binds first. Its copy can end 70.7 us after the correlation,
so the rebuild of i + 2 ends up to 3.6 us after correlation i + 1, and this
is where the model's 33.6 us extra for an isolated 48 + 48 slot comes from.
Over every ordered pair of twelve candidate counts, loaded and not, the
worst case without the FIFO limit is 48 + 48 followed by 48 + 0 at 1,408.9
us, the same as with one selector per lane. At one slot per millisecond
every one of eight slots takes 919.7 us at 48 + 48, 895.6 us at 48 + 8 with
the FIFO limit and 454.1 us at 8 + 8, all loaded, and 952.1 us at 48 + 48
at the limits of row 1. A 0 + 0 slot right behind a loaded 48 + 48 slot
takes 1,064.4 us in the model. The model does not queue its link frame
behind the first slot's, but its K = 0 solves (1,937 cycles against 275)
cover that wait, since the frame would end about 977 us after its last
byte. dp_reset and sel_reset still come from one source in clock_reset,
and the selector's reset drops every problem of the four lanes. rx and tx
resets do not reach the selector. shared_selector resets its owner, its
last-served lane and its route to the first word of a group. The area
figure of 72,500 - 2 x 5,409 = 61,682 LUT4-equivalents (73.7 %), 96
multipliers and 173 EBRs follow from the figures given. Not checked: the
LUT figure and routability after the change (no synthesis or placement was
run), the 36-bit read-data multiplexer's timing at sel_clk, and the shared
selector under drifting clocks.

Outcome. Row 1 is fixed as proposed, with our own reading of the formula
(2 n + 20 cycles for the load, which keeps it above the measured 49 cycles
at n = 1): tests/unit/greedy_selector checks each case against 3,700 x f(n)
/ f(48) and reports the limit it used (43 passed, and 40 passed with 3 failed
when the n = 48 limit is lowered to 2,400), and model/schedule.py scales the
selector the same way, giving 1,431.8 us at the limits. Row 2 is in the
model, which holds a group in the selector until it fits behind the groups
of its lane that the solver has not taken. With it the worst case is 1,409.6
us, and the review's own model, which also follows the arbitration phase,
found up to 1,418.4 us. Both are inside the bound, so the group FIFOs stay
at 64 words, which saves about 960 LUT places against 128. Row 3 is fixed as
proposed: the model's selector formula is at or above every measured row,
the solver takes 4,006 cycles and 918 more under a load, the copy 3.36 us,
and tests/model/test_schedule.py checks the formula against the measured
rows (it fails when the load term is lowered by 20 cycles). The top-level
cases with a noise load that both reviews ask for are not yet built.

Review of the fallback beam in distributed RAM
----------------------------------------------

The image does not route yet, and the fallback beam is one of its larger
flip-flop structures. The register bridge holds the FALLBACK registers twice
(as written and as applied per frame), the link sequencer copies the applied
table at every slot boundary, and each framer copies its half into a
512-bit ring, so 4,096 flip-flops and buses of 1,024 and 2 x 512 bits cross
the die. The proposed change holds the written and applied tables in 32 x 32
LUT RAMs in the bridge with a valid mask cleared by the tx_clk reset, copies
written to applied in 32 cycles after a frame that wrote the table, and has
the sequencer copy the applied table at every boundary into the spare half
of a two-half LUT RAM in each framer, written on tx_clk and read on sclk.
The half travels in the fallback and abort command words, and a command
that falls due during a copy waits for it (up to 33 cycles). We read the
proposal, the specification (link frames, registers, slot timing, resets,
units), timing.rst, interface.rst, units.rst, clocks.rst, the bridge,
sequencer, framer and top-level RTL and the top-level testbench's fallback
checks. We synthesized the three units as built and ran nextpnr on a small
LUT RAM written on one clock and read on another. The proposed RTL was not
written, synthesized or simulated.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame that writes FALLBACK ends at t0, and the copy to the applied
       table runs from t0 + 1 to t0 + 32. A next frame that only reads
       FALLBACK executes at about t0 + 15. The read needs the written
       table's one read port, which the copy holds, so the read returns the
       wrong entry or the applied table gets one. The bridge's pipeline has
       no stall, so holding only the next write does not work.
     - high
     - Keep the next frame out of execution until the copy ends, at most
       32 cycles (1,100 + 32 cycles against the 1,488-cycle response time).
     - cannot happen as built: the bridge has no copy from a written to an
       applied table, and FALLBACK reads come from their own 32 x 32 LUT RAM
       (register_bridge, "FALLBACK copy for reads"), whose read port no copy
       uses
   * - 2
     - A register frame ends at boundary + 1 to + 32 while the sequencer is
       copying the applied table. Its busy level only stops the sequencer
       from starting, so the bridge overwrites entry j before the sequencer
       reads it for every j past the meeting point. Low ports of link 0 get
       the old beam, the rest the new one, and the two links differ.
     - high
     - Interlock both copies, and hold both tables as 16 x 64 (port q of
       both links in one entry), so each copy takes 16 cycles and both
       links always get one version.
     - tests/unit/fallback_copy, frames that complete 4 cycles before to 40
       after the pass start, with the crossings still and busy, each copy
       whole and equal on both links (seen to fail with table_settled held
       high)
   * - 3
     - After a tx reset the LUT RAMs keep stale words. If the valid mask is
       copied in one step while the data go entry by entry, stale words read
       as valid during the copy.
     - low
     - Copy each valid bit with its entry.
     - as built each entry's written bit is read with its index
       (entry_written). tests/unit/fallback_copy resets tx at five points of
       a FALLBACK frame, and the first copy after each reset reads zero
       although the LUT RAMs keep their words
   * - 4
     - On recovery the first tick follows the last flywheel boundary by the
       accumulated drift, 0 to 3 cycles in the top-level bench, so about
       half the recoveries land inside the 33-cycle copy. The plan does not
       say what a boundary during a copy does. The boundary's fallback
       command then leaves after the sequencer has left fallback, and both
       links get a fallback frame after STATUS bit 5 has cleared.
     - medium
     - A boundary during a copy restarts it into the same half, which flips
       once. Clear the owed fallback frame when fallback ends, and guard
       each half by a count of at least 128 sclk cycles since it was last
       named, not by counting boundaries.
     - the same case as row 2 of the serial copy review's first table: timing
       smoke sweep group, recovery ticks 1 to 25 cycles after a flywheel
       boundary, past the 19-cycle pass
   * - 5
     - nextpnr 0.11.1 reports no path from a LUT RAM's write clock to a
       flip-flop on another clock that reads it asynchronously (a
       flip-flop-to-flip-flop crossing of the same size is reported, 1.40
       ns). The crossing's bound cannot come from the timing report.
     - medium
     - State the bound in cycles (128 sclk cycles, 1,024 ns, against less
       than a tx_clk period plus the RAM's write-to-output delay), check it
       with a simulation assertion, and check in the routed netlist that
       every such RAM's write clock is tx_clk.
     - cannot happen as built: the table RAMs in the bridge are written and
       read on tx_clk, and the framers load from the sequencer's tx_clk
       flops (fallback_weights), a flop-to-flop crossing that the timing
       report covers
   * - 6
     - Link 1's sclk is reset at T + 10, during a copy from T to T + 33. If
       the framer's new write port is reset or gated by its link reset,
       link 1 misses part of the copy and its next fallback frame differs
       from link 0's.
     - medium
     - The write port runs on tx_clk and tx_reset only and is never gated
       by a link reset.
     - the copy runs on tx_clk with tx_reset's own copies only (link
       sequencer, copy_reset). tests/unit/fallback_copy holds link 1 in reset
       over the boundary after a table change, and both links carry the new
       table (seen to fail with link 1's enables held off in its reset)
   * - 7
     - The top-level bench checks every fallback frame for zero weights and
       no case writes FALLBACK, so none of rows 1, 2, 4, 6 and 8 could fail
       at the top level: a wrong half or a torn table still reads as zero.
     - high
     - A case with distinct, port-coded beams per link that change between
       boundaries, each frame checked against the table applied at the last
       boundary before its command, on both links.
     - For the design as built, ``tests/top/run.sh settings`` writes two
       port-coded beams per link, the second while fallback is forced, and
       compares every fallback frame on both links with the beam in force
       (644 passed). The RAM change itself was not built
   * - 8
     - One frame writes the 16 FALLBACK0 entries and then sets force
       fallback. Force acts at its own operation, so the abort names the
       half copied at the last boundary and both links send the old beam
       twice until the next boundary. The design as built does the same.
     - low
     - Write the rule in interface.rst's table of where requests meet.
     - interface.rst, "Where requests meet", gives the rule of the design
       as built; no test writes a beam and the force in one frame
   * - 9
     - The longest wait is 32 cycles of bridge copy plus 33 of sequencer
       copy, 65 cycles (0.52 us), not 33. Loss to marked frame grows from
       1.5 us to at most 2.0 us (bound 10 us).
     - low
     - Correct the figures of timing.rst with the change.
     - does not apply: the change was not built. The wait as built is at
       most one frame and one pass (serial copy review, second table, row
       5)
   * - 10
     - The saving. Removed: 4,096 table flip-flops, about 256 read-back
       flip-flops, about 1,024 ring LUTs and 256 read-back LUTs. Added: 64
       DPR16X4, about 210 LUTs and 270 flip-flops. About 700 LUTs and 4,080
       flip-flops net, not 2,280 LUT equivalents. The larger gain is about
       2,048 long nets replaced by about 80.
     - low
     - Restate the saving and synthesize both versions.
     - does not apply: the change was not built. The saving of the design
       as built is in the serial copy review, second table, row 7
   * - 11
     - The link_frames and weights protocol models assume that a boundary
       comes only after both framers could send, which row 4 breaks, and
       they have no beam half.
     - medium
     - Add the half and the guard to the link_frames model.
     - not covered: the design as built has no half, and the early
       boundary of row 4 is covered by the timing smoke sweep, not by the
       link_frames model

Checked and found sound. After a tx reset or power-on both tables read zero
through their cleared masks, and the sequencer's first copy into the spare
half ends before any framer can take a command (the framers leave reset at
least 268 tx_clk cycles later), so the first fallback frames carry zeros. A
tx reset also resets both sclk domains. A framer reset alone needs no half
state, because the next command names the half. A framer reads a half for
at most about 95 sclk cycles after the command that names it, against
12,500 cycles per slot in the short top-level runs and 125,000 at 1 ms. The
two halves are separate RAMs, so writing one never disturbs the other. The
bus removal is a real gain in wiring. Not checked: whether a glitch on the
unselected half's read can reach an sclk flip-flop, the packing of a tx_clk
RAM next to sclk logic, and the bridge's cycles per operation against
interface.rst.

Outcome. The change was not built. It needs rows 1, 2, 4 and 6 in the plan
and the test of row 7 first, and its gain in LUTs is a third of the first
estimate.


Findings from the runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The settings run forces fallback 10 us into slot 31's payload, and
       slot 34 finishes while fallback is forced. interface.rst said that
       the cut slot's weights are counted in 0x001C, and also that every
       slot the lanes finish is counted exactly once in 0x0018 or 0x001C.
       The sequencer counts slot 31 in 0x0018 when it commands the frame,
       and a counter cannot take a count back, so the two rules cannot both
       hold. The run checked the first and failed on it, 643 passed and 1
       failed, with 0x001C grown by 1 and not 2.
     - medium
     - Keep the exactly-once rule, which the RTL already follows. A DU that
       reconciles its counts matches 0x0018 + 0x001C against the slots
       decided (0x0017). If a cut slot were counted again, the sum would
       run ahead by one for every cut, and no counter counts cuts, so the
       DU could not take them out again. 0x0018 counts commands, which is
       known when the command is given, and the fallback itself shows in
       STATUS bit 5 and the decisions frames' flag. interface.rst (the
       force fallback and link reset rows, 0x0018, 0x001C and the rule
       under the counters) and the specification's link sequencer paragraph
       now say that a cut slot stays counted in 0x0018. The RTL is
       unchanged.
     - ``tests/top/run.sh settings`` checks that 0x001C grows by 1 over the
       forced fallback, and that 0x0018 + 0x001C equals the slots decided
       (10 + 1 = 11): 644 passed, 0 failed. With ``--bad`` it expects the
       cut slot in 0x001C as well and fails there (617 passed, 27 failed)
   * - 2
     - One link is reset during a reference fault. The sequencer is
       already out of normal mode, so only the reset link is owed an abort,
       and the other link keeps one fallback frame per slot boundary, where
       the specification's sclk row says that each link sends the fallback
       frame twice. The reference scenario failed 3 of 2,935 checks on
       4639ed7.
     - medium
     - The sequencer owes both links an abort and the fallback frame in
       the cycle in which a link reset begins while fallback is active.
       Normal mode is unchanged.
     - ``tests/top/run.sh reference`` with a link 1 reset alone in a fault
       and a link 0 reset in a fallback frame: 2,945 passed, 0 failed on
       632ac5d; its bad input fails 11. The protocol models were not run
       again on the change

Findings from the routed image
------------------------------

We read the first routed image (runs/2026-12-22-pnr-routed.md) path by path
and placed the netlists that followed. The runs of each row are in
runs/2026-12-22-floorplan-io.md and runs/2026-12-22-pnr-overlap.md.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The floorplan ignored the I/O. The routed image put the link framers
       in the middle of the die, 7 to 10 ns of wire on their worst paths,
       and spread the Ethernet port from y = 15 to y = 85 while its PHY
       pins are on the top edge.
     - high
     - Regions next to the banks for the Ethernet port, each link and slot
       timing, with the lanes around them, or, where the placers cannot
       use such regions, each I/O unit's EBRs fixed at the sites nearest
       its pins.
     - Regions at the banks did not place (row 3). In the routed image of
       c701679 (runs/2026-12-22-pnr-routed-c701679.md), with the EBRs fixed
       by the pins, the Ethernet port lies under its pins (median 28 tiles
       from them) and each framer in the top corner of its side (32 and
       33), but slot timing, which has no hard block, went 91 tiles away.
       Not met for slot timing
   * - 2
     - Control paths crossed the regions in one cycle: lane control's
       weight round robin, the selector's handshake with the group FIFOs,
       rx_reset to the candidate stores' write port, the bridge's decode to
       the fallback table. dp_clk reached 49.8 MHz and sel_clk 58.7 MHz.
     - high
     - Registers at both ends of every interface between regions: the
       registered weight merge, the registered group handshake, kept
       synchronizers per lane, the candidate store's registered write
       port.
     - Placement estimates of the netlist with these changes against those
       of the routed image's netlist: sel_clk 73.5 to 80.9 MHz (46.3),
       rgmii_rxc 94.4 to 119.9 MHz (83.6), dp_clk 51.2 to 60.5 MHz (41.4).
       The lane alone missed dp_clk out of context until its group FIFO got
       a register stage in front of the solver (88.3 to 107.6 MHz,
       runs/2026-12-22-ooc-lane.md). The short run (356 passed) and the long
       run (1,689 passed, worst latency 927.151 us on e826518, 927.159 us
       with the stage) pass. Routed on c701679: dp_clk 70.3 MHz (49.8), sel_clk
       83.9 MHz (58.7), rgmii_rxc 124.6 MHz (77.0); the worst dp_clk path
       then ran from lane 3's solver into lane control's decision FIFO, and
       the worst tx_clk path from the bridge's register address into the
       flash updater. The first got an output register with a skid register
       (02a5ce1) and a registered FIFO ready (d09841b, short run 430
       passed), after which the worst dp_clk paths lie inside the lanes:
       dp_clk 73.8 to 82.1 MHz on seeds 1, 3 and 4, sel_clk met on each
       (runs/2026-12-23-pnr-seeds.md). The second is open
   * - 3
     - The static placer's legaliser did not finish on three of five
       netlists. Its global placement does not see regions, and its strict
       legaliser looks for a site in a square around the cell's solver
       position that grows by one tile per ten tries, so a cell whose
       small region lies far from that position needs thousands of tries.
       With I/O regions the annealing refinement then stayed at its first
       iteration for hours. HeAP failed on the Ethernet port's flip-flops,
       where every flip-flop of a tile must share one clock and one set or
       reset net.
     - high
     - Fix every EBR and multiplier in its unit's region before placement,
       so global placement starts near the regions, print each region's
       demand against its capacity and refuse a region that cannot hold
       its cells, and keep the regions rectangles.
     - The netlist places with the EBRs and multipliers fixed and no I/O
       regions on every seed tried (refinement 357 to 746 s),
       and still stalls with the cut-out I/O regions (16 minutes at the
       refinement's first iteration) and with lane strips over the I/O
       regions (46 minutes in the strict legaliser). HeAP still fails on
       the Ethernet flip-flops. flow/floorplan.py prints each region's
       demand and capacity, and ``make floorplan-check`` fails on a
       planted 8 by 8 Ethernet region. After cf2480a the strict legaliser
       stalled again on every seed, once from the tx reset copies and once
       from the framer's bank registers, each adding flip-flops with a set
       or reset net of their own to the band; without both, c683033
       legalised on four seeds of four within about five minutes
       (runs/2026-12-23-pnr-legaliser.md). No check yet counts a region's
       set or reset nets before placement
   * - 4
     - Cells were assigned to regions by name, and synthesis named one
       lane's logic after another lane's net, so a merged synchronizer
       put selector 0's path through lane 3's strip.
     - high
     - Synthesis keeps every placed unit as a module until its counts are
       written to units.json, and the floorplan assigns cells by instance
       path and refuses to run when a unit's flip-flops found by path
       differ from its synthesized count by more than 2 % or 16.
     - ``make floorplan-check`` (in CI) passes on the netlist and fails on
       units.json with 500 flip-flops planted in the Ethernet port
   * - 5
     - The image routed only just, at 76 % of the LUT places. The solver,
       the selector and the Ethernet port are furthest above their
       estimates.
     - high
     - Remove what the implementation wastes, with cycles, ports and
       results unchanged.
     - Solver out of context from 5,029 to 4,580 LUT places, selector from
       4,870 to 4,287 (runs/2026-12-23-lane-area.md), the Ethernet port 818
       LUT4, 142 carries and 268 flip-flops fewer for 32 more LUT RAM cells
       (runs/2026-12-23-ooc-ethernet_port.md); the packed image from 64,904
       to 61,891 LUT places (77 to 73 %) before the port's changes. Unit
       logs identical in cycles and results, short run unchanged.
       The estimates of 2,600 and 3,800 LUTs are not reached: the rest is
       what the arithmetic and control need as built
   * - 6
     - Hold was not checked. nextpnr 0.11.1 prints its hold section only
       when a hold path fails.
     - medium
     - flow/run_summary.py reads the hold section after routing, fails on
       any hold violation and on a log without the routed timing.
     - The flow-check tests fail on a log with a planted hold violation
       and on a log without routed timing. A design with a real hold
       violation was not built: a clock through a LUT becomes a clock of
       its own in nextpnr, which then checks no hold between the two. The
       routed image of c701679 has no hold violation; the seeds of
       ``make pnr-seeds`` are in the README
   * - 7
     - The Ethernet port missed its out-of-context target of 167 MHz on
       both clocks.
     - medium
     - The same rules inside the port: registered decodes and enables,
       registered EBR outputs, pipelined compares.
     - Met out of context: both clocks pass 167 MHz on seeds 1 to 3 with
       the port's EBRs at their floorplan sites (tx_clk 174.3 to 185.3 MHz,
       rx_clk 175.9 to 184.7 MHz, from 142.9 to 148.8 MHz on tx_clk before),
       runs/2026-12-23-ooc-ethernet_port.md; the smoke test's lane writes
       and frames unchanged


Review of the board units
-------------------------

Three units join the image through a peripheral window of the register
bridge (0x0100 to 0x01FF): the flash updater, PHY management over MDIO and
link status. We read the requirements, the register window and bus as they
were fixed for the three units, the plans of the units, the specification,
interface.rst, clocks.rst and the RTL of status_receiver and mimo_top as
they stood, before any RTL of the new units existed. Every case was worked
by hand. The flash part, its layout and times, the board's pull-ups and the
status word format are assumed, as the specification marks them, and the
rows say where a figure is assumed. The last column names the test written
for the row, and the status table after it gives what was run.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 1
     - ERASE of the sector at 0x400000 starts, and 10 ms later CONTROL bit 4
       resets the updater, which returns to idle with busy 0. The part goes
       on erasing for up to its maximum sector erase time (assumed 2 s). The
       DU sees busy 0 and sends PROGRAM of the page at 0x400000. The part
       ignores the write enable and the page program, as NOR parts ignore
       every command but read status while busy, and the updater's status
       poll then sees the erase end and reports the page done. The page
       stays blank, and only a later CHECK finds it. A READ in that window
       returns whatever the part drives. A board reset or a core PLL unlock
       during an erase does the same.
     - high
     - After tx_reset and after a flash reset the updater reads the part's
       status and keeps FLASH_STATUS bit 0 set, refusing writes as for any
       command, until the part's busy bit reads 0 (bounded as in row 3).
     - tests/unit/flash_updater (reset during an erase and during a page
       program, then a command at once; the flash model flags every
       command but read status while busy) and ``tests/top/run.sh board``
       (update cut by a flash reset and retried)
   * - 2
     - PHY_CONTROL bit 0 holds phy_reset_n low for as long as it reads 1.
       The DU writes 1 to reset the PHY. rx_clk stops, the response of that
       frame is lost on its way out, and no later frame can reach the image
       to write 0. The image stays unreachable until a board reset.
     - high
     - Bit 0 starts a PHY reset of fixed length, the power-on hold of
       1,250,000 tx_clk cycles (10 ms), and clears itself when the hold
       ends. It reads 1 while the hold lasts. The specification says that
       the response of the frame that wrote it can be lost.
     - tests/unit/mdio_master (phy_reset_n low for the hold after a write
       of 1, then high with bit 0 reading 0) and ``tests/top/run.sh board``
       (a frame after the hold is answered)
   * - 3
     - flash_miso has a pull-up, so a missing or dead part reads status
       0xFF, busy for ever. After an ERASE the updater polls for ever and
       refuses every write to 0x0100 to 0x0105, and a flash reset only
       restarts the poll of row 1. The DU cannot tell a dead part from a
       slow one.
     - medium
     - Bound each busy poll by the part's maximum time (assumed 5 ms for a
       page program and 3 s for a 64 KiB erase, as parameters so that
       simulation can shorten them). At the bound the command ends,
       FLASH_STATUS bit 4 (time-out) is set until the next command, and the
       match flag is cleared.
     - tests/unit/flash_updater (flash_miso held high, and held low, which
       must give a CHECK that does not match)
   * - 4
     - The flash clock has 16 ns half periods. If flash_miso is sampled at
       the tx_clk edge that raises the flash clock, a bit launched at the
       falling edge has 16 ns for the clock path through USRMCLK and its pad
       (assumed 5 ns), the part's clock-to-output time (assumed 8 ns at
       3.3 V), the input pad and routing (assumed 3 ns) and the setup time.
       Nothing is left, and the interface has no timing budget.
     - medium
     - Sample flash_miso at the last tx_clk edge of the clock's high phase,
       24 ns after the falling edge, which leaves 8 ns. The hold holds,
       because the part's output changes only after the next falling edge.
       Write the flash interface's budget with these assumed figures.
     - tests/unit/flash_updater, with the model's flash_miso changing 17 ns
       after each falling edge of the flash clock (the 16 ns above and 1 ns
       of setup)
   * - 5
     - Link 0's device has sent one good word (0x5A01), and CONTROL bit 2
       resets both sclk domains. status_receiver's word toggle returns to 0
       while its tx_clk side still holds 1, so tx_clk sees a toggle and
       takes the held word, which the reset has cleared. 0x001E then shows
       two words and the last word 0x0000. An odd count of bad stop bits
       gives a false error the same way, and so does a link PLL unlock. The
       new unit would decode the false 0x0000 as a device state, which can
       clear status lost and hide a fault.
     - medium
     - Keep the toggles through a link reset (clear them only at power-on),
       or have the tx_clk side follow the toggle without a pulse while the
       synchronized link reset is high and for two cycles after it.
     - tests/unit/link_status (a link reset after an odd number of words
       and errors) and ``tests/top/run.sh board`` (CONTROL bit 2 after
       one word on each link, status registers unchanged)
   * - 6
     - Link 1's PLL loses lock and stays unlocked. Its sclk stops and its
       status receiver freezes. A loss timer counted on sclk never expires,
       so the stopped status line is never flagged.
     - medium
     - Count the time since the last good word on tx_clk, from the word
       pulse that reaches tx_clk, as the monitor does for tim_clk.
     - tests/unit/link_status (sclk stopped for longer than the loss time)
   * - 7
     - The DU reloads after a good CHECK while slots flow. reconfig_n pulls
       PROGRAMN low, the fabric clears and both links stop at once, a slot
       frame possibly cut in its payload without an abort word, for the
       whole configuration time of the new image. The devices keep the
       weights that they last applied, which the requirement does not allow
       when the reference is lost.
     - medium
     - RELOAD is refused unless both links are in fallback (STATUS bit 5),
       so the DU first sets force fallback (CONTROL bit 8) and waits for the
       bit. The updater needs fallback_active, a change to its agreed port
       list.
     - tests/unit/flash_updater (RELOAD with fallback inactive) and
       ``tests/top/run.sh board`` (RELOAD after force fallback)
   * - 8
     - The device sends a word every 100 us (assumed) and status counts as
       lost after a stated time, say 300 us. A device that sends every
       320 us, or drops every fourth word, sets and clears status lost
       between two reads of a DU that polls once a second. The register
       never shows it, and only the decisions frames sent during a gap
       carry the flag. The value before the first word is not stated.
     - low
     - Keep a sticky lost bit (write 1 to clear) and a count of losses per
       link beside the live bit, and set the decisions frame flag when
       status was lost at any time since the previous decisions frame.
       Status reads lost from reset until the first good word.
     - tests/unit/link_status (one gap of 400 us between words)
   * - 9
     - The receiver samples the stop bit 17.5 bit times after the start
       edge, which it detects up to 3 sclk cycles late. A device whose bit
       clock runs 4 % slow has data bits 12 to 15 read from bits 11 to 14
       and bit 15 read as the stop bit, so every word with bit 15 set is
       taken as good and wrong. The assumed format has no check bit.
     - low
     - State a tolerance of +/-2.5 % with the format. The limit is about
       +2.9 % and -2.6 %. Whether the real word has a check bit is a board
       fact to ask for.
     - tests/unit/link_status (words 2 % fast and 2 % slow decode exactly)
   * - 10
     - The DU has loaded 30 words of a page when it resets the updater to
       clear a fault. If the page buffer keeps them, 30 of its 64 retried
       words are refused as full, and PROGRAM writes 30 old and 34 new
       words. What a flash reset does to the buffer, FLASH_ADDRESS,
       FLASH_LENGTH, FLASH_CRC, FLASH_RESULT and the refused count is not
       stated.
     - low
     - A flash reset returns every updater register to its tx_reset value,
       with the buffer empty.
     - tests/unit/flash_updater (reset with 30 words loaded)
   * - 11
     - The bus allows one operation every two cycles. A frame writes
       CONTROL bit 4 and then FLASH_DATA. If flash_reset_pulse leaves the
       bridge a cycle after the CONTROL write, the next strobe can meet the
       updater in its reset cycle, and whether the word is taken is not
       stated, although no port may accept a transfer while its logic is in
       reset.
     - low
     - An operation that reaches the updater in a reset cycle is answered
       with status 1 and changes nothing. The first cycle after the reset
       serves normally.
     - tests/unit/flash_updater (strobe in the reset cycle and in the first
       cycle after it)
   * - 12
     - MDC is tx_clk / 50, exactly the clause 22 maximum of 2.5 MHz (400 ns
       minimum period). The board oscillator at +35 ppm, as the testbench
       runs it, gives 399.986 ns.
     - low
     - Divide by 52 (2.404 MHz, 416 ns), which leaves 4 % for the
       oscillator.
     - tests/top/mdio_phy.sv checks every MDC period and phase, in
       tests/unit/mdio_master and ``tests/top/run.sh board``
   * - 13
     - The image drives only zeros on MDIO, and its ones come from the
       pull-up. The PHY samples at the rising edge of MDC, 200 ns after the
       image releases the line, and must see 1.7 V of 2.5 V, which takes
       1.14 RC. Clause 22 allows 470 pF, which with 1.5 kOhm gives
       RC = 705 ns. The ones arrive in time only for RC below 175 ns (117 pF
       with 1.5 kOhm), a board figure that no budget states.
     - low
     - Drive the line high as well while the image sends its own bits, and
       release it only for the turnaround and the read data, as a clause 22
       station does. Otherwise write the assumed pull-up and load into the
       budget.
     - tests/unit/mdio_master with the PHY model seeing a released line
       rise 150 ns late
   * - 14
     - A frame writes MDIO_COMMAND and reads MDIO_DATA in the next
       operation. If busy rises a cycle or more after the write, the read
       returns busy 0 with the previous read's data, which the DU takes for
       the answer.
     - low
     - Busy is set in the cycle of the command write, so the next
       operation sees it. Write the case into "Where requests meet".
     - tests/unit/mdio_master (MDIO_DATA read two cycles after the command)
   * - 15
     - phy_int_n is low when the DU writes 1 to clear PHY_CONTROL bit 2.
       Whether the bit stays clear (edge) or sets again (level), and which
       wins when the interrupt and the clear meet in one cycle, is not
       stated.
     - low
     - Bit 2 is set in every cycle in which the synchronized phy_int_n is
       low, and a set wins over a clear in the same cycle.
     - tests/unit/mdio_master (clear while phy_int_n is low, and after it
       has risen)
   * - 16
     - The DU is to see a device fault or a lost status line within one
       slot. A lost line is flagged only after the loss time, and the flag
       reaches the DU with the next decisions frame, up to one slot later.
       Without slot traffic, and in the fallback image, no decisions frame
       is sent at all.
     - low
     - State the bound as the loss time plus one slot from the last good
       word, and that only the register shows the state when no slot is
       computed.
     - ``tests/top/run.sh board`` (first decisions frame after a stopped
       line)
   * - 17
     - FLASH_STATUS counts "refused commands". A FLASH_DATA write into a full
       buffer and a FLASH_LENGTH write while busy are refused operations but
       not commands, so two readings of the count are possible.
     - low
     - Count every operation in 0x0100 to 0x010F answered with status 1.
     - tests/unit/flash_updater (each refusal of the register table)

Checked and found sound. An ERASE at 0x3F0000 is refused by the address
rule, and so are 0x800000, 0xC00000 and 0xFF0000. The upper bound also keeps
a smaller part safe, where 0x800000 would wrap onto the fallback region (a
64 Mbit part). A CHECK while an ERASE runs is a write to 0x0102 while busy,
so it is refused and counted. RELOAD after a matching CHECK and a later
refused PROGRAM is taken, which is right, because the refused PROGRAM changed
nothing. An ERASE or PROGRAM that ran, or a flash reset, clears the match. A
flash_miso stuck low makes ERASE and PROGRAM end at once and READ return
zeros, so the CHECK fails and RELOAD stays refused. One continuous read
checks 4 MiB in 33,554,432 flash clocks, 1.07 s. A page frame (64 FLASH_DATA
writes, FLASH_ADDRESS and FLASH_COMMAND) is 556 bytes with its FCS, 4.6 us
on the wire with preamble and gap, and runs in 66 x 6 = 396 tx_clk cycles.
FLASH_DATA writes are refused while a page programs, so with a page program
time of at least 0.4 ms (assumed) no more than two page frames fall in the
361 us of a full slot's requests, which adds 9.2 us against the worst
latency case's margin of about 90 us. An MDIO frame takes 64 bits, 25.6 us,
and a command while one is in flight is refused and leaves the last command
as it was. A PHY that does not answer leaves the second turnaround bit high
through the pull-up, and bit 17 shows it. A status line stuck high sends no
word, and one stuck low gives at most one framing error and no good
word. Both count as lost, provided that loss is defined by good words
rather than line activity. The bridge's one operation every six
tx_clk cycles leaves time for the window's two-cycle answer. Not checked:
the multi-boot header against the configuration engine, which needs
hardware, the real part's command set and times, and the PHY's own
registers.

Status of these findings after the units were built, from their
specification sections and the runs of the board testbenches
(``make board-units`` and ``tests/top/run.sh board``, see verification.rst):

==  =========================================================================
#   Status and covering test
==  =========================================================================
1   fixed. After tx_reset and after a flash reset the updater reads the
    part's status until busy reads 0, with FLASH_STATUS bit 0 set and
    writes refused meanwhile. tests/unit/flash_updater: a flash reset
    during an erase and during a page program, then an address write and
    a READ at once, both refused, and only status reads reach the part
    until it is idle (the unit before the fix fails 19 checks).
    ``tests/top/run.sh board``: a frame with a flash reset during an erase
    and a READ behind it
2   fixed. A write of 1 to PHY_CONTROL bit 0 starts a PHY reset of
    1,250,000 tx_clk cycles (10 ms) that ends by itself, and bit 0 reads 1
    while it lasts. tests/unit/mdio_master: a write of 0 leaves the hold
    running, phy_reset_n rises the hold after the write and bit 0 then
    reads 0, and a second request restarts the hold (the unit before the
    fix fails the first two and hangs). ``tests/top/run.sh board``: the
    PHY reset ends after its hold and a frame after the link is back is
    answered
3   fixed. Each busy poll stops at 5 ms after a page program and 3 s after
    a sector erase or a reset (assumed maxima of the part, parameters of
    the unit), with FLASH_STATUS bit 4 set, the match cleared and
    FLASH_TIMEOUTS (0x0107) counting one. tests/unit/flash_updater, with
    the bounds shortened to 50 us and 500 us: with flash_miso held high an
    ERASE, a PROGRAM and the status reads after a flash reset end in a
    time-out 1 to 4 us past their bound and are counted, and the next
    command clears bit 4 (the unit before the fix fails 21 checks); held
    low, the CHECK does not match and RELOAD is refused
4   fixed as proposed with row 18. flash_miso is taken 24 ns after the
    launching edge, and the specification's SPI timing gives the budget
    with its assumed figures (8 ns of setup). tests/unit/flash_updater
    passes with the part's output 23 ns after each falling edge and fails
    128 checks at 25 ns
5   fixed (status_receiver absorbs the toggles while the link reset is
    seen). tests/unit/link_status passes, and fails 2 checks with the
    absorption planted out
6   fixed (silence timer on tx_clk). tests/unit/link_status: the loss comes
    349.6 us after the last word with sclk stopped
7   fixed. The updater takes fallback_active from the link sequencer and
    refuses RELOAD unless both links are in fallback, and a RELOAD holds
    them there until the device reconfigures. tests/unit/flash_updater:
    RELOAD after a matching CHECK with fallback_active low is refused and
    counted, and taken once it is high (the unit before the fix, given
    the input only, fails 4 checks). ``tests/top/run.sh board``: RELOAD
    refused while slots run, taken after a forced fallback, and the links
    still in fallback two slots after CONTROL bit 8 is written 0
8   fixed with sticky events, a loss count and a fast heartbeat. The first
    350 us after reset show no loss, which the specification states.
    tests/unit/link_status passes
9   fixed by an odd parity bit in the word, so a shifted word with bit 15
    set fails its parity in half the cases. The bit rate tolerance is still
    not stated. tests/unit/link_status: words 2 % fast and slow decode
10  fixed (a flash reset clears every register and empties the buffer).
    tests/unit/flash_updater passes
11  fixed (an operation in the reset cycle is refused). tests/unit/flash_updater
    passes, and the first cycle after the reset is served
12  fixed. MDC is tx_clk / 52 (2.404 MHz, 416 ns). tests/unit/mdio_master
    now runs tx_clk at +35 ppm, and the PHY model finds no period under
    400 ns (shortest 415.985 ns); its planted fault is the old divider of
    50, which fails with 630 timing errors and a shortest period of
    399.986 ns. ``tests/top/run.sh board`` counts the same check
13  open. The specification gives the read sampling margin (84 ns) but not
    the rise of the image's own ones. tests/unit/mdio_master passes with a
    150 ns rise
14  fixed (busy set by the taken write, data and busy clear together).
    tests/unit/mdio_master and the board run pass
15  fixed (set in every cycle in which the line is low). tests/unit/mdio_master
    passes
16  stated as one slot and one decisions frame after the flag. The board
    run: every decisions frame sent after the fault and after the loss time
    carries its flag
17  fixed (only refused FLASH_COMMAND writes count). tests/unit/flash_updater
    passes
18  fixed. flash_miso is taken one tx_clk cycle before the edge that drops
    the flash clock, which leaves a whole cycle of hold whatever the
    minimum delays. tests/unit/flash_updater and ``tests/top/run.sh board``
    run the part with each bit lost again 1 ns before the next falling
    edge, and pass. The unit before the fix fails 128 checks of the unit
    bench so. Routed delays of the flash pins are still not checked
19  fixed. The fallback image reads a start record (magic word, length and
    CRC-32 of the operational image) at 0x7FFF00 after every tx_clk reset,
    runs CHECK with it and reloads 5 s after the reset if it matches. A
    flash reset during the check or the wait keeps the fallback image.
    tests/unit/flash_updater runs a second updater built as in the fallback
    image: a good record reloads at the end of the hold, and after it once
    the links are in fallback; a flash reset in the CHECK or the hold, a
    CRC one bit off, a length one byte long, past 0x3FFF00, with its top
    byte set or zero, a wrong magic word and an erased page all leave it
    idle without a reload (the unit before the fix, given the parameters
    only, fails all 37 of these checks)
==  =========================================================================

Second pass on the units as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the specification sections of the three units once their RTL had
landed, and worked these cases through them.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 18
     - flash_miso is taken on the tx_clk edge that drops the flash clock, and
       the part starts to change its output after that same falling edge
       reaches it. The hold margin is the smallest delay of USRMCLK and its
       pad plus the part's output hold time, less the input path. None of
       these minimum figures is stated, and a simulation with zero wire
       delay cannot show a shortfall.
     - medium
     - Take flash_miso one tx_clk cycle earlier, 24 ns after the launching
       edge, which leaves 8 ns of setup with the assumed maxima and a whole
       cycle of hold. Otherwise state the minimum figures in the budget.
     - not yet built (needs the routed delays of the flash pins)
   * - 19
     - The image at address 0, which the configuration engine loads at
       power-on, is the fallback image, and a reload from the operational
       image loads the fallback image. After every power cycle the unit
       runs without lanes, on the marked single-beam fallback, until the
       DU has run CHECK (1.07 s for 4 MiB) and RELOAD, and every reload
       from the operational image passes through the fallback image, with
       the links stopped twice (row 7). The requirement sends only a bad
       update to the fallback image.
     - high
     - Let the fallback image reload by itself: the DU programs the length
       and CRC of the image into a record in the last page of the
       operational region, and the fallback image, when it starts, runs
       CHECK with them and RELOAD if it matches. A good image then returns
       after a power cycle without the DU, and a bad one keeps the
       fallback.
     - not yet built (fallback image run with a good and a bad record)

Review of the lane reset
------------------------

The specification used to let dp and sel reset alone. Two plans for counting
and recovering what such resets lose were reviewed. The first kept the
domains apart and gave each problem that a sel reset cut a one-word
substitute group, which the solver turned into a K = 0 record. It was not
built. The second, which was built, makes dp and sel one reset group and
counts every slot that a lane reset loses in 0x001D. Both reviews read the
requirements, the plan and the documents and RTL as they stood, and worked
every case by hand, cycle by cycle. Neither wrote, simulated or synthesized
RTL, and the timing figures they quote come from the run records of the
four routed seeds.

Per-problem plan (not built)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 1 to 3 and 9 are hazards of the substitute groups, which read the
channel half ownership in one cycle and write it in the next. The plan was
dropped for the reset group, which removes them, and rows 4 to 8 were
carried into it.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 1
     - A sel reset rises while the stage holds a problem's last group word
       and the solver is receiving. The solver takes the word in that cycle
       and the lost flag is set from the same at-risk bit, so the problem is
       computed and also substituted. Its second channel release frees the
       lane's other half, which holds the next problem, and lane control
       reports the slot done a problem early or never.
     - high
     - Gate the solver's group_valid with sel_in_reset, and set a lost flag
       only from an at-risk bit that no take clears in that cycle.
     - not built (no substitutes, since a sel reset never comes alone)
   * - 2
     - A lost flag is cleared when the solver takes the substitute, but the
       stage refills in that cycle and sees the flag still set. The
       substitute is loaded twice, the problem is recorded twice with 512
       zero weight words, and lane control counts 29 records.
     - high
     - Clear the lost flag when its substitute enters the stage.
     - not built (as row 1)
   * - 3
     - The substitute mux on head_data and the lost flags in head_taken
       lengthen the worst dp_clk path (14.19 ns on seed 4 of 38e589c, from
       the group FIFO through the noise lookup), and dp_clk misses on every
       routed seed.
     - medium
     - Mux the substitute behind the lookup, into solver_group_data only,
       and register one hold flag a cycle ahead.
     - not built (as row 1)
   * - 4
     - The count of slots in the lanes breaks in two orders. The lane reset
       and the done crossing's own synchronizer can resolve a cycle apart,
       so a done is taken after the count was read (counted in 0x0018 and
       0x001D, the count wraps to 3). A tx reset alone clears the count and
       the next done wraps it.
     - medium
     - A 2-bit mask by weight buffer tag, set by a per-tag accepted pulse and
       cleared by the done, with the done handshake gated by the same
       lane reset synchronizer.
     - built in lane_array. make resets on commits 4639ed7 and 6619df0
       (resets scenario, 2,506 passed on each): the dp_alone step reads
       0x001D right after the reset and finds exactly 3 more. The one-cycle
       order has no bench, since one flop now drives both the gate and the
       count
   * - 5
     - A closed slot waiting in the close crossing is dropped by a dp reset
       and counted nowhere, and at full load the next slot can wait there
       for hundreds of microseconds.
     - medium
     - Count the slot freed from the crossing as an eighth receive event
       added into 0x001D, and state the remaining window of a few cycles.
     - built as review row B2 below. tests/unit/handshake_drop
   * - 6
     - A tx reset alone flushes the decision FIFO while lane control's merge
       is locked in mid-record. The merge resumes with the rest of the
       record, the fresh builder takes word k as a header, and every later
       record is read shifted, so no slot completes until a reset lands on
       a record boundary.
     - medium
     - Carry a first-word bit in the decision FIFO (33 bits). The builder
       drops words until a first word, and a first word abandons a record
       in progress.
     - tests/unit/decision_builder (the tail of a record cut after every
       word, 1 to 16, ahead of a whole slot)
   * - 7
     - The lane reset rises while the intake is in FINISH for a slot's 28th
       record. The area becomes READY and is queued, and the free of every
       COLLECT area in the same cycle can leave the queue naming a free
       area.
     - low
     - Let FINISH complete first, and clear a freed area's mask with
       priority over a set in flight.
     - tests/unit/decision_builder (the lane reset at every cycle of a
       slot's last record)
   * - 8
     - A done can overtake its slot's last record while the MAC sends a
       register response. A dp reset in those 10 to 20 us sends the slot
       frame with no decisions frame, and nothing counts the slot in
       0x001D.
     - low
     - Hold the done until the decision FIFO has passed the slot's last
       word, or state the case.
     - stated in the specification (resets of one domain). No step: the
       order was not found in the RTL as built, because the decision
       builder holds its FIFO only when a third slot's record finds both
       areas taken (doc/verification.rst, resets in the crossing windows)
   * - 9
     - The 4-bit lost-record count per area wraps after 15 lost problems,
       and 0x0023 would read 0x0013, since the read path decodes four
       address bits.
     - low
     - A 5-bit count, and 0x0023 on the TIME read path.
     - not built (no lost records without substitutes)

dp and sel as one reset group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second plan resets dp and sel together from every source, counts the
slots in the lanes from a mask by tag on tx_clk and the slot at the lanes'
port from a dropped-close event on rx_clk, marks each decision word that
starts a record, and frees the builder's collecting areas at the lane
reset. Rows 1 to 4 changed the plan before the RTL was written, and rows 5
to 7 are statements and test steps.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An OR of two reset_sync outputs puts a LUT and a net between the
       releasing flop and thousands of LSR pins, which nextpnr times as
       dp_clk and sel_clk paths. They are critical already: dp_reset into
       lane 0's rebuild took 12.28 ns against 10.67 on seed 1 of d09841b,
       and sel_reset was the worst sel_clk path on seed 4 of 3b7a623
       (12.56 ns against 13.33), the only clock that meets.
     - medium
     - Keep dp_sync and sel_sync, and take each domain reset from the last
       flop of a group reset_sync on its own clock whose asynchronous input
       is the OR of both requests. Release comes three cycles later. As
       built, each group chain takes the other domain's request through a
       reset_sync on its own clock first, because nextpnr reports one
       launching clock per net and the OR would hide one direction from
       the crossing check (seen on a small routed design). Release from the
       other domain's request comes six cycles later.
     - tests/unit/reset_group, and seed 1 routed on the change: dp_reset's
       latest LSR arrival 9.82 ns (lane 0's rebuild), sel_reset's 6.58 ns,
       no dp_reset or sel_reset endpoint failing, sel_clk met (79.33 MHz),
       dp_clk 82.72 MHz (limited by a framer buffer write), no hold
       violation, and the crossing check 799 nets with no problem, the dp
       to sel and sel to dp reset rows found (3 nets each). Not yet run:
       seeds 2 to 4
   * - B2
     - The parser cannot tell the slot in the close crossing from the
       lanes' slots, and acceptance is judged twice, on rx_clk by the
       acknowledge and on tx_clk by the accepted pulse. A dp reset 11 to
       16 ns after lane control's take can be judged a drop on rx_clk and
       still be seen as accepted on tx_clk, so 0x001D grows by 2 for one
       slot, and a little later by 0.
     - medium
     - handshake_cross pulses src_dropped when its reset branch clears a
       busy transfer, counted as the eighth receive event. State the
       window as counted by neither side or by both, over about three
       cycles each of dp_clk, rx_clk and tx_clk.
     - tests/unit/handshake_drop (a destination reset in half-cycle steps
       across a take on four clock pairs; a taken word was also judged
       dropped only for a reset at most 18.5 ns after the take), and make
       resets, reset_windows scenario (1,331 passed on 4639ed7 and on
       6619df0): lane resets from 5.3 ns before to 427.7 ns after a take,
       counted once at the port up to 11.7 ns on 6619df0 (by neither side
       at 11.7 ns on 4639ed7) and once in the lanes from 22.3 ns on. Its
       bad input expects the 40-cycle reset counted twice and fails
   * - B3
     - A tx reset alone under load counts the slot in progress twice. Its
       later records collect in a new area that never completes, its done
       is counted in 0x0018, and the area is evicted into 0x001D later. A
       done held in the crossing at the tx reset is counted nowhere.
     - medium
     - State the exception: a slot in the lanes at a tx reset is counted in
       none of the three counters, or in 0x0018 or 0x001C and again in
       0x001D when its area is evicted, possibly several slots later.
     - stated in interface.rst (Counters). make resets, reset_windows
       scenario (1,331 passed on 6619df0): the tx reset at the fifth word
       of a record, the counters read after three slots, the cut slot
       counted once in 0x0018 or 0x001C and once in 0x001D when two slots
       back to back evicted its area
   * - B4
     - The area free at the edge misses records already past HEAD. A header
       taken the cycle before the edge claims the freed area in RESOLVE
       from registers of the old state, for a slot that never completes.
       The lane reset and the FIFO's own synchronizer can also resolve a
       cycle apart, so one more word is read in the edge cycle.
     - low
     - Stop taking words from the edge on, discard a record in MATCH,
       RESOLVE or BODY, let the free win over a claim, let only FINISH
       complete, and reset the edge flop high. The builder holds
       decision_ready low while the lane reset is seen, from the same
       synchronizer as the mask, instead of the FIFO's synchronizer brought
       out, because dc_fifo also serves the lanes' group FIFOs.
     - tests/unit/decision_builder (the lane reset at every cycle of a
       slot's last record while another slot collects, 32 offsets)
   * - B5
     - A slot's 28th record reaches the builder (0x0017, frame queued) at
       least one weight expansion before its done, 2.7 to 10.9 us. A lane
       reset in that window sends the decisions frame and counts the slot
       in 0x001D.
     - low
     - State it.
     - stated in the specification (resets of one domain). make resets,
       reset_windows scenario (1,331 passed on 6619df0): a lane reset 0.5
       us after the 28th record, decisions frame sent, no slot frame, 0x0017
       and 0x001D one more each, 0x0018 none
   * - B6
     - An rx reset alone frees a closed slot that the lanes have not
       accepted, and nothing counts it. A CONTROL write of bits 0 and 1
       together also loses the dropped-close event.
     - low
     - State a third exception for slots closed but not accepted at an rx
       reset.
     - stated in interface.rst (Counters). make resets, reset_windows
       scenario (1,331 passed on 6619df0): CONTROL bit 0 while a closed
       slot waits behind two slots in the lanes, the slot counted nowhere
       and the two slots and the next one whole
   * - B7
     - The dp_alone step cannot show the slot at the port, because its
       waiting slot closes while dp is in reset and is accepted after the
       guard time. The mask also needs the accepted slot's tag, which the
       accepted crossing does not carry.
     - low
     - Hold a third closed slot in the close crossing by filling both link
       buffers, then reset and expect 0x001D + 3. Cross the accepted pulse
       once per tag.
     - per-tag crossing built in lane_array. make resets on commits 4639ed7
       and 6619df0 (resets scenario, 2,506 passed on each): the dp_alone
       step with two slots in the lanes and one at the port, 0x001D + 3


Reviews of the serial fallback table copy
-----------------------------------------

The routed image is congested under the RGMII pins and between the register
bridge and the framers, and the fallback table crossed that band as parallel
buses. The bridge held FALLBACK twice in flip-flops (as written and as
applied per frame), the sequencer loaded its 1,024-bit copy of the applied
table in one cycle behind one clock enable, and each framer took its half
from that copy. Two changes were reviewed before any RTL was written. The
first kept both tables in the bridge and copied the applied table into the
sequencer one port of both links per cycle, through a registered 16:1 read
port, with a restart whenever a boundary or a newly applied table met a
copy. The second replaced both flip-flop tables with LUT RAM and added a
settle flag for frame atomicity. We worked the cases cycle by cycle against
the sequencer, bridge, framer, handshake_cross and top-level RTL, ran an
Icarus bench of the sequencer with the first change's copy timing, the
timing smoke test with that copy, and small syntheses (synth_ecp5
-nowidelut) of the read port, of the two 16 x 32 LUT RAMs and of a copy
with two enable sets.

What was built is the second change with every row of both tables fixed.
The table lives in two 16 x 32 LUT RAMs (one per link) beside the 32 x 32
read-back RAM, and the bridge counts its own read index while copy_running
is high. A frame that writes FALLBACK lowers table_settled when it is
complete and does not start while a pass runs, and a pass starts only while
table_settled is high, so a copy never meets a FALLBACK write. A boundary
during a pass cancels it and its words in flight. Every command still waits
while a copy is owed. Each link has its own word register, one-hot enables
and copy, and the synthesis script keeps the two enable sets apart. Leaving
fallback clears the owed fallback frame and abort. Meanwhile the one-cycle
copy had gained four registered copies of its enable, one per link's half of
each beam, so that no single net reached the 1,024 copy flip-flops. The
serial copy replaces them, and its per-port enables keep that aim, since
each drives the 32 flip-flops of one port of one link.

Serial copy through a read port in the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this table word q of a pass is read by the bridge at the edge that ends
cycle S + q and written into the copy one edge later, and E is the edge
that ends S + 15.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A register frame applies a new table at E. Word 15 is read old at E
       and the restart sets word 0 at the same edge. If the restart leaves
       the words already read in flight, the old word 15 is written at
       E + 1 and ends the copy, while the new pass has written only word
       0. The owed abort or fallback command goes out, and each framer
       loads a table with new words up to some k and old words after it,
       with k different on the two links because their sclk phases differ.
       A slot_tick at E + 1 meets the same end.
     - high
     - Built: a boundary clears the enables and lead flops in flight, and
       the sequencer ends a pass by its own step count, which a cancel
       restarts, so only an uninterrupted pass of 16 words ends the copy.
       A new table can no longer meet a pass at all (second table, row 2).
     - timing smoke, whose bench models the bridge's read port and fails
       any abort or fallback command whose copy differs from the table
       (seen to fail when link 1 took link 0's words), and
       tests/unit/fallback_copy, a table change completing 4 cycles before
       the pass start to 40 after it
   * - 2
     - The tick that ends an outage follows the last flywheel boundary by
       the drift. The boundary sets fallback_pending for both links, the
       copy holds it, and the tick raises leave_fallback, which did not
       clear it. Both links were then sent a marked fallback frame in
       normal mode, after STATUS bit 5 had cleared. With an 18-cycle copy
       this happened for a tick 1 to 19 cycles after the boundary, and the
       sequencer as it stood did it at 1 cycle. The reference run and the
       timing smoke outage cases miss that window.
     - medium
     - Built: leave_fallback clears fallback_pending and fallback_abort. No
       link can be in reset then, because wants_fallback is low.
     - timing smoke, sweep group: a recovery tick 1 to 25 cycles after a
       flywheel boundary, no fallback or abort command from the recovery
       boundary on (60 passed; on the RTL before the fix it failed at 1
       and 2 cycles). A bench of the sequencer alone gave the extra command
       at 1 cycle before the fix and at none of 1 to 40 cycles after it.
   * - 3
     - Each link's enables are the same function of the index, and yosys
       merges equal flops, with or without a keep attribute in the RTL, so
       one set of 16 enables drives 32 flops at each edge of the die.
     - medium
     - Built: flow/synth.ys sets keep on the enable cells after reading,
       and fails unless 32 enable flops remain after flattening.
     - make synth (32 enables). Without the keep the check failed with 16,
       on the whole image and on the sequencer alone.
   * - 4
     - The 16:1 read mux of 64 bits with its register maps to 704 to 832
       LUT4, not about 350, all of it under the RGMII pins.
     - medium
     - Built without the mux: the table is two LUT RAMs whose read ports
       select the word.
     - make synth: LUT4 39,616 to 39,743 for the whole image, with 16 more
       TRELLIS_DPR16X4 and 1,937 fewer flip-flops.
   * - 5
     - A binary index from the sequencer fans out to 128 to 512 LUT inputs
       in the bridge through three LUT levels, another long high-fanout
       tx_clk net like the one the change removes.
     - medium
     - Built: the bridge counts its own index while copy_running is high,
       so only copy_running, table_settled and the 64-bit word run between
       the units.
     - not covered: the netlists with the change routed on none of eight
       seeds (runs/2026-12-23-pnr-seeds-c82a936.md), so no routed tx_clk
       path of table_word or the copy exists
   * - 6
     - Every abort that meets a copy waits for it. A missing PPS always
       does, because that boundary's tick reaches tx_clk before reference
       good falls, so the abort moves from 0.15 to 0.29 us, and the later
       rows of the timeline with it. Restarts from register frames were
       not bounded.
     - low
     - Built and restated: timing.rst gives the timeline from the smoke
       run, and the worst case (a frame that writes FALLBACK about to
       execute at the boundary) as 3.1 us, since no write can restart a
       pass.
     - timing smoke (missing PPS and stopped PPS, abort at 0.29 us, 0.30 us since the sequencer registers its inputs) and
       the reference run (eight faults marked on both links in 0.21 to
       1.20 us, the missing PPS in 0.39 us, against 10 us)
   * - 7
     - interface.rst's rows on FALLBACK writes and on a frame that writes
       FALLBACK and then forces fallback named the boundary as the event
       that picks the beam, while the end of the copy decides it, which
       the DU cannot see.
     - low
     - Built: interface.rst gives the rule per frame. A frame answered
       before a boundary is in that boundary's copy, one sent after it is
       not, and for a frame in flight the order is free, with both links
       always on the same table and never on part of a frame.
     - settings run (every fallback frame against the writes answered
       before its boundary), and tests/unit/fallback_copy for frames in
       flight at the boundary
   * - 8
     - frame_applied pulses for every register frame, so a STATUS poll
       that ends during a copy restarts it.
     - low
     - Built: only a frame with a FALLBACK write, flagged while it is
       received, lowers table_settled, and no frame restarts a pass.
     - nothing to cover, no frame restarts a pass
   * - 9
     - The ports of ethernet_port and mimo_top, ethernet.rst and the
       ethernet_port and timing smoke benches change, and no unit test
       checked what the copy holds.
     - low
     - Built: ports, documents and benches follow, and the timing smoke
       bench checks the copy at every abort and fallback command.
     - make lint, make smoke. The ethernet_port out-of-context run was not
       repeated.

Fallback table in LUT RAM
~~~~~~~~~~~~~~~~~~~~~~~~~

Here T is the cycle in which slot_tick is high. A register frame runs one
operation every two tx_clk cycles, and a FALLBACK write reaches the RAM five
cycles after its operation is issued.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With commands held only by copy_running, a finished slot that
       waited at T could issue at T + 1 in the cycle in which a delayed copy
       starts. The copy branch wins, so no command is sent, but the slot is
       taken and its buffer marked outstanding for good. Every later slot
       is then dropped as late until a reset.
     - high
     - Built: commands test table_pending, which is set from the boundary
       until a whole pass is written, so no command or slot take can share
       a cycle with a copy's start or its writes.
     - timing smoke sweep group, finished slots 3 cycles before to 3 after
       the boundary and the start and the end of a delayed copy
   * - 2
     - With a restart on every FALLBACK write, a frame that writes one
       link's table, reads for 24 cycles and then writes the other link's
       table lets a pass complete between the two groups, with link 0's new
       beam and link 1's old one. Every abort and fallback frame up to the
       next boundary then carries the mixed table.
     - high
     - Built: writes and copies are kept apart. A frame that writes
       FALLBACK lowers table_settled when it is complete and starts only
       in a later cycle with copy_running low, a pass starts only while
       table_settled is high, and no write restarts a pass. In simulation
       the bridge reports an error for a FALLBACK write during a pass.
     - the bridge's check in every top-level run (short 430, settings 644
       and reference 2,235 passed with no error). An ethernet_port smoke
       variant with a stand-in copy every 19 to 37 cycles held frames for
       11 to 51 cycles with no error, and the error fired with the hold
       removed. tests/unit/fallback_copy sweeps such a frame, writing link
       0, reading for 24 cycles and writing link 1, over the pass
   * - 3
     - If commands wait only for a running copy, a fallback command issued
       while a copy is owed carries the table of the boundary before,
       older than a frame already answered, and a busy crossing at the
       boundary gives the same.
     - medium
     - Built: commands wait while a copy is owed, as before. The wait is
       at most one frame of 180 operations and one pass, about 390 cycles
       (3.1 us).
     - settings run (fallback frames against writes answered before the
       boundary), and tests/unit/fallback_copy with frame A applied in the
       slot and B in flight at the boundary, in fallback by a bad reference
       rather than forced (seen to fail with commands held only while a copy
       runs)
   * - 4
     - A recovery tick 1 to 18 cycles after a flywheel boundary sends a
       fallback frame after normal mode has returned (first table, row 2).
     - medium
     - Built: leave_fallback clears fallback_pending and fallback_abort.
     - as the first table's row 2
   * - 5
     - The figures move: every abort waits up to one pass, the timeline's
       0.14 us becomes up to 0.29 us, and the settle wait counts execution
       (about 370 cycles), not reception.
     - low
     - Built and restated in timing.rst, with the 3.1 us worst case once.
     - timing smoke (abort at 0.29 us after a missing or stopped PPS, 0.30 us since the sequencer registers its inputs) and
       reference run (marks in 0.21 to 1.20 us)
   * - 6
     - table_index and table_word are single-cycle tx_clk hops across the
       die, and nothing places the copy by its framer.
     - medium
     - Built: the index is counted at the RAM, and each link has a word
       register in front of its copy (19 cycles a pass). The floorplan
       gives the copy no region yet.
     - not covered: no seed of the changed netlists routed
       (runs/2026-12-23-pnr-seeds-c82a936.md)
   * - 7
     - The saving is in flip-flops and long nets, not LUTs, because the
       removed flip-flops had no LUT in front of them.
     - low
     - Stated as flip-flops.
     - make synth: 42,928 to 40,991 flip-flops (Ethernet port 6,042 to
       4,001), LUT4 39,616 to 39,743, TRELLIS_DPR16X4 1,012 to 1,028
   * - 8
     - table_settled without a reset value, or one that resets low, blocks
       every copy after a tx reset that cut a frame writing FALLBACK.
     - low
     - Built: table_settled resets high with the bridge.
     - every top-level run starts with a copy from reset, and
       tests/unit/fallback_copy resets tx at five points of such a frame
       (seen to fail with table_settled low after the reset)
   * - 9
     - Files that the change touches were not listed, and planted fault 10
       (the fourth "if (tx_reset) begin" of the sequencer) would move if a
       reset block were added above the command block.
     - low
     - Built: the copy's blocks follow the command block, so fault 10
       still lands there.
     - make mutants (17 caught, none missed, fault 10 caught by the
       timing smoke test)
   * - 10
     - No run could fail on rows 1 to 4: the reference run never writes
       FALLBACK, the settings and resets runs write 30 % into a slot, and
       the timing smoke bench drove a constant table.
     - medium
     - The cases of rows 1 to 4 are to be added, each seen to fail on the
       old rule or a planted fault first.
     - timing smoke copy check and sweep group for row 1, and
       tests/unit/fallback_copy for rows 1 to 3, each seen to fail on a
       planted fault; row 4 as the first table's row 2

Review of the tx reset on a primary clock network
-------------------------------------------------

tx_reset is one flop of tx_sync and misses tx_clk on the full die, and the
copies per unit stalled the strict legaliser. The plan puts the reset on a
primary clock network instead. A flop after tx_sync (tx_reset_sync) drives a
DCCA with CE tied high, whose output is tx_reset. The plan also adds a rule:
no other change may add a set or reset net to the I/O band, and the
framer's bank registers come back with the framer's read-pipeline reset
copy as their asynchronous reset.

We counted the users of tx_reset in `make synth`'s and `make synth-fallback`'s
netlists of the current main. In the full image it reaches 3,307 LSR pins,
all asynchronous and all on tx_clk (3,135 reset, 172 set), and the D inputs
of 12 reset synchronizers in other domains (four on rx_clk, four on dp_clk,
two on tim_clk, one on each sclk). In the fallback image it reaches 2,728
LSR pins and 8 such D inputs. Each image has exactly seven nets with five
or more clock pins, which nextpnr promotes: dp_clk (23,535), sel_clk
(9,114), tx_clk (6,462), rx_clk (2,490), sclk_left and sclk_right (1,075
each) and tim_clk (747), and in the fallback image dp_clk and sel_clk with
nine flip-flops each, those of the reset group's chains. Every case below
that names nextpnr's behaviour was run on small designs with nextpnr-ecp5
0.11.1 (seed 1, ``--freq 125``): a three-flop chain on one clock into a
DCCA that resets 64 flip-flops, with two, seven or eight clocks in all,
each with a counter and in some runs an EBR, and a variant with a
synchronizer fed from the reset. The PLC tile's muxes were read from the Trellis database. The RTL
has no DCCA yet, so for row 1 we put one into a copy of the full image's
netlist, in front of tx_reset's 3,307 LSR pins, and ran the flow's placer
and router options on seed 2. nextpnr promoted the DCCA's net and the seven
clocks, and gave the clocks globals 0 to 6 and the reset global 7
(runs/2026-12-23-pnr-tx-reset-global.md).

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A DCCA whose output reaches any pin other than a clock pin "drives
       fabric", and nextpnr-ecp5 0.11.1 gives such a net only globals 0 to
       7. An LSR pin is not a clock pin, so tx_reset always needs one of
       those eight. nextpnr routes the DCCAs in the reverse order of their
       creation, so the seven clocks that it promotes itself take globals
       0 to 6 and the design's own DCCA gets 7 (seen with seven clocks,
       with and without EBRs on them). That is the last fabric global. One
       more net with five clock pins, or a second DCCA (one for dp_reset,
       say), leaves tx_reset without a global (row 2).
     - high
     - The clock plan states the eight globals and that none is spare.
       A later clock or reset global must first free one.
     - flow/check_globals.py on every routed run, and
       tests/constraints/test_global_checks.py (an eighth clock), seen to
       fail on a planted log and routing; the check is not yet in
       flow/pnr.sh
   * - 2
     - With no fabric global left, nextpnr skips the DCCA without a
       message, leaves its output unrouted and still times it. With eight
       other clocks the run printed "Program finished normally" and exited
       0, with every LSR pin of tx_reset connected to nothing and each of
       them reported at 1.59 ns. A second DCCA ahead of it gave the same.
       No check of the flow looks at the routing of a global, so such an
       image passes them all.
     - high
     - check_globals fails when a global net has no routing, when a DCCA
       has no "routing clock net ... using global" line, and when the
       reset's routing and the log disagree on the global.
     - test_skipped_reset_global_fails, test_log_and_routing_must_agree;
       the small runs with eight clocks and with two DCCAs fail the check
   * - 3
     - The PLC tile's LSR0 and LSR1 muxes take only globals 4 to 8, 14 and
       15, while a fabric global comes from 0 to 7, so only 4 to 7 reach
       the LSR pins directly. The reset's global is the number of clocks
       that nextpnr promotes ahead of it. With two clocks it got global 2,
       and nextpnr reached the 64 LSR pins and the synchronizer through the
       H01 and V01 wires that globals 0 to 7 drive, with 24 general wires
       in all, every one of them timed at 0 ns.
       The images have seven clocks, but an out-of-context run or a small
       test top with the DCCA has fewer.
     - medium
     - check_globals requires a global from 4, 5, 6, 7, 8, 14 or 15 and no
       general routing wire after the DCCA.
     - test_low_global_fails; the small run with two clocks fails the check
   * - 4
     - nextpnr times the DCCA and every wire of a global as 0 ns. In the
       small run the chain flop's clock to Q was 0.46 ns and its route to
       the DCCA 1.22 ns, then 0 ns to an LSR pin 51 columns away, and all
       64 pins reported the same arrival. The insertion delay of tx_clk's
       own network is ignored at launch and at capture alike, but that of
       the reset's network lies in the data path, so every figure is short
       by a whole insertion delay, and the release spread is zero by
       construction. A tx_clk that meets its target therefore says nothing
       about the release.
     - high
     - The clock plan budgets the release: the routed arrival at the
       DCCA, plus the network's insertion delay from the device data
       sheet, marked as assumed, plus the 0.356 ns LSR setup, within 8 ns.
       The DCCA and tx_reset_sync should be fixed next to each other so
       that the timed part stays short.
     - check_globals --report --insertion, which fails without a figure
       (test_reset_arrival_needs_the_insertion_delay); the figure is not
       yet chosen
   * - 5
     - The 12 synchronizer inputs (8 in the fallback image) that take
       tx_reset as data can be reached only through the H01 and V01 wires
       of a fabric global and general routing. nextpnr times them at the
       DCCA's arrival, so the crossing check's bound of one destination
       period and the order of a reset against a handshake toggle (the
       reset passes two flops and the toggle three) are checked on a figure
       that is short by the insertion delay and the general wires. A gated
       term such as tx_reset or a clear would add LUT inputs in the same
       way.
     - medium
     - The synchronizers take the DCCA's input net (tx_reset_sync), which
       is ordinary routing that nextpnr times. tx_reset itself drives LSR
       pins only.
     - check_globals fails on a sink other than an LSR pin
       (test_reset_sink_other_than_lsr_fails). check_crossings classifies
       such a net by its sink whatever drives it
       (test_crossings_take_a_synchronizer_fed_from_the_reset_global)
   * - 6
     - If tx_reset_sync is a plain flop after tx_sync, tx_reset asserts
       only on a tx_clk edge. A loss of core lock is the case that needs
       the asynchronous assert, since tx_clk may then be stopped, and
       tx_reset would then not assert at all.
     - high
     - tx_reset_sync is set by core_down like the chain, which is tx_sync
       with four stages.
     - tests/unit/core_loss (eight losses of the core lock, every domain
       reset asserted with the clocks stopped, tx_reset released on the
       third tx_clk edge), seen to fail on a copy with tx_reset through a
       plain flop
   * - 7
     - The documents do not say whether tx units may leave reset in
       different cycles. With one flop and tx_clk met they leave in the
       same cycle. On the global that holds only if row 4's budget is met,
       and no check can see the spread. The crossing check does not look
       at tx to tx nets, and tx_sync's own input (core_down, launched by no
       clock and not named as a reset request) is left out of it, so no
       figure of the present plan bounds the release either.
     - medium
     - Row 4's budget, and the clock plan states that every tx_clk unit
       leaves reset on the same edge.
     - check_globals --insertion (row 4)
   * - 8
     - Hold and removal on the reset's paths give no failing case. The
       report's arrival is earlier than the real one by the insertion
       delay, which only makes its hold figure pessimistic. The path from
       tx_sync to tx_reset_sync to the DCCA is ordinary routing that nextpnr
       times.
     - none
     - None needed.
     - run_summary.py's hold check on every seed, as before
   * - 9
     - flow/timing_paths.py leaves out LSR endpoints only by net name, so
       it keeps tx_reset's endpoints as timed paths, which they are, but at
       the short figure of row 4. It also counts core_down's LSR endpoints,
       launched by no clock, as tx_clk paths (known issue 1 of the README),
       and an asynchronously set tx_reset_sync (row 6) adds another.
     - low
     - timing_paths.py leaves out nets that the report gives no launching
       clock.
     - test_timing_paths_times_the_reset_global for the first part; the
       second is not yet built
   * - 10
     - flow/check_constraints.py checks clock pins and edge clocks only.
       It does not mis-handle a DCCA fed from fabric, but it cannot see
       rows 1 to 3 either.
     - low
     - check_globals beside it in flow/pnr.sh and flow/pnr_fallback.sh.
     - not yet built in the flow
   * - 11
     - Yosys ships DCCA only as a blackbox (cells_bb.v). The top-level bench
       compiles tests/top/models and cells_sim.v, and the reset_group bench
       compiles clock_reset.sv with the EHXPLLL model only, so both stop at
       a missing module. A netlist smoke test of the whole image and the
       four-state Icarus run would need the model too. Lint reads
       cells_bb.v and passes.
     - medium
     - tests/top/models/DCCA.sv takes CE while CLKI is not high, passes
       CLKI while it is taken high, holds CLKO low while it is taken low
       and gives X for an unknown CE. The reset_group and core_loss benches
       list it.
     - the model was checked in Icarus on a throw-away bench (X at the
       start and for an unknown CE, CE taken only while the clock is low);
       no bench instantiates it until the RTL does, and the top-level bench
       was not rebuilt with it
   * - 12
     - flow/pnr_fallback.sh writes no detailed timing report and runs
       neither the crossing check nor timing_paths.py, so the fallback
       image's crossings are not bounded in routed delays today, and none
       of rows 1 to 5 would be checked on it. It has the same seven clocks,
       so its reset also lands on global 7.
     - medium
     - pnr_fallback.sh runs nextpnr with --detailed-timing-report and then
       check_crossings and check_globals, as flow/pnr.sh does.
     - not yet built
   * - 13
     - The framer's read-pipeline copy (gen_reset[2]) resets 147 flip-flops
       in each framer, and 161 with 6b94e9a's extra bank select stage. The
       448 bank registers of each framer raise that to 609, and they sit
       by the framer's two EBR rows, the lower one 27 rows below the band
       where the copy and its other loads are. The copies exist so that no
       reset net crosses far to many flops, and this brings back that shape
       on sclk at 8 ns. The bank words are read only through the bank
       select, which is reset, so no simulation can show a fault in the
       new reset, and only timing can.
     - medium
     - Either the bank registers keep no reset and are placed with the
       EBRs away from the reset flops, or each EBR row gets a copy of its
       own placed by it, outside the band.
     - not yet built: out-of-context framer run with the copy's LSR
       endpoints listed by timing_paths.py, then the full-die legaliser
   * - 14
     - The control-set rule cannot be kept by reading the RTL. Yosys turns
       a clear into an LSR term, and each of a PLC tile's two LSR lines has
       its own SRMODE, so a synchronous clear on a neighbour's reset net
       still needs an LSR line of its own. The band already holds 48 sets
       of clock, LSR net and SRMODE, 21 of them synchronous clears that
       synthesis made from the register bridge's LUTs.
     - medium
     - A check on the netlist counts the band's sets against the 48 of
       the netlist that last legalised (c683033's RTL, which main has).
     - make control-sets (flow/check_control_sets.py, in make checks),
       tests/constraints/test_control_sets.py, seen to fail on a planted
       copy and on a synchronous clear; the netlist with a DCCA in front
       of tx_reset's 3,307 LSR pins also counts 48
   * - 15
     - The rule does not separate the framer that stalled from the plan.
       Synthesized alone, 6b94e9a's framer holds 448 bank registers with
       no set or reset, but the band already has flip-flops without one
       on each sclk (16), so the band's count of sets does not change.
       With the read-pipeline copy as their reset it does not change
       either. So the stall with that framer is not explained by a new
       control set, and the plan's change to the bank registers is not
       shown to cure it. The tx reset copies, by contrast, raised the
       band's set or reset nets from 45 to 69.
     - medium
     - The bank registers come back only after a full-die placement of
       that netlist passes the strict legaliser on the seeds of make
       pnr-seeds.
     - not yet built: the full-die legaliser run on the changed netlist
   * - 16
     - The one full-die trial did not route. With only the DCCA added,
       seed 2, which routed c683033 in 113 iterations, had 29 overused
       wires there and 1,867 at iteration 474, when it was stopped. The
       cause was not traced, and seeds 1 and 3 of c683033 diverged without
       the DCCA.
     - medium
     - The plan is counted as met only when make pnr-seeds routes the
       built RTL on the committed seed and on one other, with every check
       of rows 1 to 5 clean.
     - runs/2026-12-23-pnr-tx-reset-global.md; make pnr-seeds not run

The plan was then built, and the runs of runs/2026-12-24-pnr-dcca-seeds.md
and the unit benches settle some rows. Rows 1 and 16: on every seed placed
with the DCCA (3c499a0, 73755ec and the merge of the tx logic fixes)
nextpnr gave the clocks globals 0 to 6 and tx_reset global 7, and 73755ec
routed on all four seeds. Row 4: flow/pnr.sh runs check_globals with an assumed insertion
delay of 3.0 ns, and the release would still meet with up to 5.2 ns on
those seeds (doc/clocks.rst, Resets). Row 5: on those netlists check_globals
failed on the twelve synchronizer sinks (eight in the fallback image) on
every seed. Since 1cfe5ab the synchronizers take tx_reset_level, the
DCCA's input, through a _reset_level input of the crossing cells, and the
fallback image passes check_globals on seeds 1 and 2
(runs/2026-12-24-reset-level-inputs.md). Row 6:
tx_reset_sync is the chain's last flop, set by core_down, and core_loss
passes on the built clock_reset. Row 9: timing_paths.py leaves out an LSR
pin whose net no clock launches (test_paths_leave_out_unclocked_reset_chain_input,
which fails on the old script). Row 10: check_globals runs in both flows.
Row 11: the DCCA model gates CLKI by CE directly, because the latched
enable held tx_reset low while the chain started high. Row 12: the fallback
flow still runs no crossing check. Rows 13 and 15: the bank registers on
the read pipeline's copy, with a select copy per byte, legalised on all four
seeds of 73755ec, and sclk_left and sclk_right met with 0.71 to 2.06 ns to
spare. Row 14: make control-sets counts 48 on 73755ec and 47 after the tx
logic fixes.

Review of the status break, the framer write port and the floor offer
---------------------------------------------------------------------

Three changes were reviewed together. The status receiver gets a BREAK
state after a low stop bit and returns to IDLE only once the synchronized
line is high. The framer keeps dp_reset on its write enable alone, and its
buffer, address and data registers lose their reset. The growth floor is
read from the lane's settings table when the correlation engine reports a
matrix done, is kept per matrix store half and travels in the offer
word, which grows from 12 to 28 bits. We read the specification (link
status, resets of one domain), the clock plan (crossings and resets) and
the RTL named in each table, and worked the cases by hand. We then applied
the three changes to a copy of the tree outside the repository, where lint
passed, and ran two new unit benches, tests/unit/status_break and
tests/unit/floor_offer, together with the link_status board bench and the
correlation_engine unit bench. Nothing was synthesized, placed or routed,
and the top-level runs and the four-state run were not repeated on the
changed RTL. Both new benches are in make smoke, and both fail there
until the RTL changes. status_break fails on the present receiver and on
the changed one (row 2 below), and floor_offer needs the done_floor and
problem_floor ports, so it does not build on the present matrix store.

Status receiver
~~~~~~~~~~~~~~~

Today STOP goes back to IDLE whatever the line, and IDLE takes a low level
as a start. A line that is still low after a stop bit therefore starts a
word at once. status_break shows this on the present receiver, which fails
8 of its 20 checks. The copy with BREAK fails one (row 2).

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Present receiver. A word with a low stop bit from a device 2 % slow,
       or a stop bit held low 0.6 bit longer, is followed by a start taken
       on the low level, and the line's high tail reads as 0xFFFF with a
       high stop bit. That is counted as a parity error and shown in 0x001E
       as the last good word, though the device never sent it. A line held
       low for 500 us gives 29 framing errors, one every 17.5 us.
     - low
     - The change. With BREAK each of these cases gives exactly one
       framing error and no word, and the next word decodes.
     - tests/unit/status_break, which fails these checks on the present
       receiver and passes them on the changed copy
   * - 2
     - A line held low from outside while the device goes on sending, and
       released inside a word. BREAK leaves at the rise, and the next
       falling edge is a data bit. For the word 0x0901 released at its data
       bit 8 the receiver reads 0xFFC2, which has odd parity and state 2, so
       the link shows a device fault, counts it and sets the decisions
       frame's fault bit until the device's next word, about 91 us later.
       Over every ready word and release time inside a word, 77 % of
       releases give a word with a high stop bit, 34 % a valid word and
       18 % a fault. A word covers 18 % of the device's 100 us interval.
     - medium
     - Leave the break through QUIET instead of IDLE, so the line must be
       high for 20 bit times, as after a link reset. A device's next start
       comes at least 72 us after its previous stop (90 us interval, 18 us
       word), so no word of a running device is lost. A copy of the
       present receiver with STOP going to QUIET on a low stop bit passes
       all 20 checks, and BREAK is then not needed.
     - tests/unit/status_break (held line released inside a word), fails
       on the changed copy and passes on the QUIET variant
   * - 3
     - A line stuck low. With BREAK it gives one framing error and then
       none until it rises, so ERRORS stops counting and EVENTS bit 0 stays
       clear once cleared. The loss still comes 350 us after the last
       valid word, because link_status counts valid words only. The
       link_status board bench expects at least 15 framing errors while the
       status is lost and fails on the changed copy ("line held low: 1
       framing errors while lost", 89 passed, 1 failed), and the review of
       the board units above still states a framing error every 18 us.
       After a link reset with the line low the receiver stays in QUIET and
       reports nothing at all, today and after the change.
     - low
     - The link status section of the specification states that a line
       held low gives one framing error and then none until it has been
       high. The board bench's check becomes exactly one, in the same
       commit as the RTL, since make board-units runs it in CI.
     - tests/unit/status_break (line held low for 500 us) and the link
       status board bench once its check is changed
   * - 4
     - A pulse high of one sclk period while in BREAK passes the line
       synchronizer, BREAK moves to IDLE and the low that follows is a
       falling edge. START finds the line low at mid-bit and a word of
       zeros ends in a low stop bit, which is one more framing error and no
       word. A glitch within half a bit of the line's final rise is
       rejected by START.
     - none
     - None needed. With the QUIET exit of row 2 the glitch gives no error.
     - tests/unit/status_break (two glitch cases)
   * - 5
     - A link reset during BREAK puts the receiver in QUIET. The reset
       shows no word and no error on tx_clk, a word 10 us after the line
       rises is not taken and the next one is.
     - none
     - None needed.
     - tests/unit/status_break (link reset in a held line)

Framer write port
~~~~~~~~~~~~~~~~~

The cases assume a lane reset while lane control writes buffer 1 and
buffer 0 holds a finished slot that the framers have yet to send. The
words of one link buffer are written exactly once per slot, 3,584 of
them, and lane control reports a slot done only after its 7,168th word,
so no word for buffer 0 is in flight.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Present framer. dp_reset reaches write_buffer (and write_addr)
       before write_en, and a dp_clk edge falls between the two arrivals
       while a word for buffer 1 is registered. For that edge the bank
       enable of buffer 0 is high, since write_en is still 1 and
       write_buffer already 0, and one word of the queued frame is
       overwritten. Any skew across an edge does it, so no bound on the
       reset's spread helps.
     - high
     - The change. The buffer, address and data registers now change only
       on clock edges.
     - shown by reading. A per-flop reset skew cannot be set up in an RTL
       simulation, and no bench was written
   * - 2
     - Changed framer, reset reaching lane control's flops before the
       framer's write_en. For the framer to register write_en = 1 with
       buffer 0, a word with tag 0 must come through. The tag, problem,
       address and data travel in registers without reset (the solver's
       problem register, setting_tag, solver_tag, lane control's head,
       spare and weight_wr registers). In lane control the reset only
       clears valid flags, ready and the round-robin turn, which can drop
       genuine words but never make a tag. In the solver, queue_read and
       queue_write leaving for 0 at different times can pop a stale queue
       word with weight_valid still set, and its tag is looked up from the
       problem register. That register names a problem of the finished
       slot only while the solver is idle, and then both pointers are 0,
       since every problem moves them by 256 words, a multiple of 32. So no
       word for buffer 0 appears.
     - none
     - None for the RTL. The netlist check being written for the write
       ports looks at each memory's own write registers, but the property
       rests on the registers upstream as well, and on the 256-word
       problem. The check should follow the select, address and data back
       through lane control to the solver's problem register and fail on a
       reset there.
     - not yet built
   * - 3
     - Changed framer, write_en falling asynchronously just before a
       dp_clk edge, inside the EBR's write enable setup. The addressed
       word of buffer 1 may be written, kept or corrupted. Buffer 1's slot
       is lost at the reset, and the next slot that takes the buffer
       writes every word before its done, so the word is never sent. The
       other bank enables stay low, because the buffer and address no
       longer move.
     - none
     - None needed.
     - shown by reading
   * - 4
     - Release. dp_reset leaves on a dp_clk edge and lane control's
       weight_wr_en stays 0 until the first weight word of a slot accepted
       after the 20,000-cycle guard, so the order in which the two write
       enables leave reset does not matter. The plain registers hold stale
       or, after power-up, unknown values while write_en is 0, and
       0 && X is 0 in a four-state simulation.
     - none
     - None needed.
     - lint on the changed copy. The four-state run was not repeated
   * - 5
     - Frames queued before the reset go out whole. Buffer 0 is not
       written (row 2), the dp reset does not reach the sclk read side, and
       the guard of 213 us exceeds a frame in flight and one pending per
       framer (2 x 57.4 = 114.8 us). The change does not alter this.
     - none
     - None needed.
     - the resets run's dp step checks the first buffer write after the
       guard on the present RTL, with both buffers in the lanes. No run
       has a lane reset while a finished frame waits, and none was rerun
       on the changed RTL

If a stale tag-0 word did appear in the solver (with a problem length
that is not a multiple of 32 words, say), it would reach buffer 0 only if
the framer's write_en saw the reset more than four dp_clk periods (42.7 ns)
after the solver's queue pointers, since the word passes the solver's
output, lane control's slice, its write register and the framer's write
register before the EBR takes it. The spread of dp_reset's assertion is
bounded only indirectly. The assertion travels the same net as the
release, which nextpnr times on dp_clk, so on a seed that meets dp_clk
every direct load sees the assertion within one period (10.67 ns) of the
first, and loads behind a local copy such as the solver's reset_local
within two. The solver's flops sit behind their copy, so they see the
reset after the framer, which is the safe order. Nothing checks the
assertion spread itself.

Floor in the problem offer
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Is the settings entry still the problem's own at matrix done? The
       entry of problem q is written at its issue and rewritten only when
       q + 7 is issued, which needs the channel half that q + 5 releases,
       and that comes after q has left the solver. The matrix done of q
       comes before its solve, so the dp_clk read at done returns q's
       floor. The window is shorter than today's read at the offer.
     - none
     - None needed.
     - by reading (lane.sv and the shared back-end review above)
   * - 2
     - Lane reset, dp reset or sel reset while a problem is offered and not
       taken. A dp reset clears the source side and the destination drops
       its pending word. A sel reset clears dst_data (floor 0) and the
       store drops its halves. A problem already taken keeps the floor that
       was registered with it. Later takes carry their own floors.
     - none
     - None needed.
     - tests/unit/floor_offer (each reset while offered, then 20 takes)
   * - 3
     - Both halves finished on consecutive dp_clk cycles while the
       selector waits. The floor is kept per half beside count and problem
       and chosen by the same offer pointer into one held word, so each
       half goes out with its own floor.
     - none
     - None needed.
     - tests/unit/floor_offer, which also fails on a copy that sends the
       other half's floor (1,723 failures)
   * - 4
     - The shared selector's pick. The floor and the problem id of a lane
       come from the same dst_data, the same pick selects both, and the
       selector registers both at the take. The floor follows its problem
       as before.
     - none
     - None needed.
     - by reading. shared_selector_smoke drives the floor itself and does
       not see the change
   * - 5
     - Today the floor reaches floor_value from dp_clk table flops through
       a mux indexed by problem_id, with no synchronizer. nextpnr names one
       launching clock per net, so the crossing check may never see this
       dp to sel path. After the change the 16 floor bits are held bits of
       offer_cross, classified and bounded like the id (the toggle's least
       delay plus two sel_clk periods, 26.7 ns).
     - low
     - The change.
     - not checked on a routed report
   * - 6
     - The correlation_engine unit bench, channel_rebuild_smoke and the
       netlist bench instantiate matrix_store by name and leave the new
       done_floor input open. Verilator warns (PINMISSING), and the
       correlation_engine bench still passes on the changed copy (17
       passed), so these benches say nothing about the floor.
     - low
     - Connect done_floor in those benches with the RTL change.
     - tests/unit/floor_offer is the floor's only check

Outcome. BREAK was built as planned and row 2's QUIET was not taken. With
QUIET the short top-level run lost the word that its device models send
three bit times after a framing error, which the specification's start at
a falling edge after a high line takes. status_break keeps row 2's case as
a review check, counted apart and reported as a miss, and README lists the
weakness. The framer change was built as planned, and the netlist check of
the write ports (``make write-ports``) found the same pattern at the
register bridge's codebook staging copy, whose address and data registers
now take no reset and whose refusal during a pending commit sits in the
write enable's own flop. The floor offer was built as planned, with
done_floor tied in the benches of row 6. On ecb60b1's RTL status_break
passed 19 checks with row 2's review check missed, floor_offer passed 16
and the link_status board bench 132.

Review of the whole first fallback copy
---------------------------------------

A slot boundary's fallback command that reached a framer during the first
copy of a fallback pair cut that copy, because the cut rule treats any
fallback frame in flight alike, and the device got one whole marked frame
instead of two. The plan holds the framer's command_ready low from an abort
until the first copy's last payload word. A command offered meanwhile waits
in its crossing. A fallback command taken at the end of the first copy only
replaces the target, flags and weights of the second copy, and an abort
taken there starts a new pair. The sequencer and the crossing do not change.
We read the specification (link frames, resets of one domain), timing.rst
(fallback, the framer and its commands), the clock plan's crossings and the
RTL of link_sequencer, handshake_cross, link_framer and mimo_top, and worked
the cases below by hand. tests/unit/fallback_pair then ran them on the real
sequencer, both command crossings and both framers, wired as in mimo_top,
with 1,000-cycle flywheel slots, a fallback table that changes every slot
and both sclks at tx_clk's rate in their own phases. Cycle counts are sclk
cycles. Nothing was synthesized, and the top-level runs were not repeated.

In the issue's case the link reset is written 20 cycles before a flywheel
boundary. On the framer before the change both links send two abort words,
the first copy (slot 0xE0) cut after 26 payload words by two abort words,
then the boundary's frame (slot 0xE1) whole and nothing else until the next
boundary. With the plan both copies are whole and the second carries 0xE1.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The issue's case and its variants, a link reset swept from 1 to 101
       cycles before a boundary. From 9 to 27 cycles the boundary's command
       comes in the first copy's payload (words 22 to 31) and, before the
       change, cuts it. It cannot come earlier in the first copy, because a
       boundary seen before the abort is decided folds into the abort, which
       then carries the boundary's slot (1 to 8 cycles). A command that
       comes in the first copy's CRC becomes the second copy, after two
       idle words instead of one when it is taken in CRC_LOW. One that comes
       in the idle word or the second copy (30 to 70 cycles) cuts the second
       copy, and the boundary's frame follows, so the first copy and the
       boundary's frame are whole.
     - high
     - The plan. With it every aim gives two whole marked frames, the first
       copy first.
     - tests/unit/fallback_pair, aim cases, which fail on 6038dab's framer
       (18 of the 19 aims in the payload)
   * - 2
     - An abort in the first copy, from a reset of the other link. Before
       the change it cut the first copy. Now it waits (up to 29 cycles in
       the bench), is taken at the CRC and starts a new pair with no abort
       words, so three whole frames go out. The specification's sclk row
       still says that the other link's frame in flight is aborted at once,
       and interface.rst's CONTROL row that it is aborted.
     - low
     - Both texts add that a first copy of a pair ends first and the new
       pair follows it.
     - tests/unit/fallback_pair, other link reset (16 cases)
   * - 3
     - A core reset, a reset of link 0, a reset of link 1 and a tx reset
       alone while the boundary's command waits in link 0's crossing. Either
       side's reset drops the held word in handshake_cross. The sequencer
       owes a reset link its abort and fallback frame (reset_seen), and both
       links after reset_begins, and after a tx reset the table copy runs
       before the abort. Each link then sends its pair whole and ends the
       slot on the boundary's frame. A tx reset alone is not reachable,
       because core_down resets tx and both sclks together.
     - none
     - None needed.
     - tests/unit/fallback_pair (40 cases, a command waiting at the reset
       in 22)
   * - 4
     - The table copy after a boundary waits on crossings_still, which is
       low while a crossing is busy, so it waits with the command. The ring
       loads one cycle after the take and the acknowledge reaches tx_clk
       at least three cycles later, so the weights are still whenever a
       framer loads its ring.
     - none
     - None needed.
     - tests/unit/fallback_pair: the sequencer's copy never changes while a
       crossing is busy, and every fallback frame carries its own slot's
       table
   * - 5
     - Leaving fallback at a tick while a flywheel boundary's command waits.
       The command was decided before the tick, so leave_fallback cannot
       drop it, and it goes out after the tick as the second copy, ahead of
       the first slot frame, which is whole on both links. The Recovery
       section of timing.rst says that a fallback frame owed from that
       boundary never goes out after the mode has changed. Before the
       change such a command cut the first copy and its own frame went out
       after the tick. The plan lengthens the window to the wait.
     - low
     - timing.rst adds that a command already decided still goes out, up to
       0.4 us after the tick and before the first slot frame.
     - tests/unit/fallback_pair, recovery while waiting (11 cases, a command
       waiting at the tick in 6)
   * - 6
     - A slot command after a tick that ends fallback during the first
       copy, with both links reset or link 1 alone. It waits in the crossing
       (at most 10 cycles), is taken at the CRC, is held behind the second
       copy and goes out whole with the same target on both links. It is
       counted in 0x0018 at its decision, before either link takes it.
     - none
     - None needed.
     - tests/unit/fallback_pair, slot waiting (28 cases)
   * - 7
     - Links out of step, link 1 reset alone and released just before a
       boundary. Link 0 takes the boundary's command at once and link 1
       after its first copy, and both end the slot on the boundary's frame.
     - none
     - None needed.
     - tests/unit/fallback_pair, link 1 alone (11 cases)
   * - 8
     - The wait bound. An abort acted on in a slot frame's SYNC0 (reached
       here with a slot frame held behind a pair) holds command_ready low
       for 46 cycles, and the next take comes 48 cycles after the abort's.
       A crossing cannot offer a new word sooner than about ten cycles
       after a take, so the longest wait seen was 29 cycles. The plan's
       wording, low from the cycle after the take, is a cycle early for the
       flop, which is harmless for the same reason.
     - none
     - None needed. timing.rst already gives 46 cycles from the cycle after
       the abort acts.
     - tests/unit/fallback_pair, force at held slot start (26 cases), ready
       low at most 48 cycles after each abort's take
   * - 9
     - timing.rst's link_framer port table still says that command_ready is
       low only in reset.
     - low
     - The row says low in reset, and from the cycle after an abort acts
       until the first copy's last payload word.
     - by reading
   * - 10
     - Marking and slot latency. An abort waits only behind a first copy,
       when its link already carries a whole marked frame, so the 1.5 us
       budget of the specification (3.5 us with a FALLBACK frame at the
       boundary) stands against 10 us. From a forced fallback to the flags
       word took 19 to 39 cycles (0.31 us) with an abort waiting, and 19 to
       36 before the change. A slot frame waits at most 10 cycles and the
       second copy, against 1.5 ms.
     - none
     - None needed.
     - tests/unit/fallback_pair, force cases
   * - 11
     - Counts, sequence numbers and status words. 0x0018 counts a slot at
       its decision, whether the command waits or not. count_fallback_frame
       and count_abort reach no register. A pair still starts two frames,
       whose sequence numbers follow on, and the status echo follows the
       second copy's target.
     - none
     - None needed.
     - tests/unit/fallback_pair, sequence and count checks
   * - 12
     - Does the change fix the cause everywhere? A reference fault, a forced
       fallback, a link reset of either link and a tx reset all reach the
       framer as an abort, and the rule sits in the framer, so it covers
       them all. The bench ran link resets, forced fallback and a reference
       loss. README still listed the fault among its known issues.
     - low
     - README drops that known issue.
     - tests/unit/fallback_pair

Outcome. The plan was built as 1f26edf. fallback_pair passes all 11,650
of its checks on it, and on 6038dab's framer it failed 1,015 of 10,902:
the whole first copy in 130 checks and the pair in 59 (36 of each in 18
aims on both links), and the low command_ready after every abort. Its --bad mode plants
three faults in the capture (one bit of a first copy's CRC, a stale slot's
weights and a sequence number, each with the CRC made good), and each is
caught. The link framer smoke test (32 passed) and the timing smoke test
passed on the same tree. Rows 2, 5, 9 and 12 were taken into the
specification, interface.rst, timing.rst and README with the change.
