Verification
============

Unit testbenches
----------------

Each lane unit has a self-checking SystemVerilog testbench in
``tests/unit/<unit>/`` that runs in Verilator (``--binary --timing -Wall``)
and compares every word that the unit produces with the bit-exact model.
The vectors are not committed. ``tests/unit/vectors.py`` imports
``model/fixed.py`` and ``model/drops.py``, builds the cases listed below and
writes them into ``build/unit/<unit>/vectors/`` at test time. It also appends
the unit problems committed in ``tests/cases/unit/``, with the expected values
that ``model/cases.py`` wrote there. The generator never computes a result
itself. It asks the model, and it checks each constructed case before writing
it, so that a tie case that no longer ties or a near-far pair that left the
group stops the run instead of passing silently.

Where a unit meets a store, the testbench uses the real store cell between
the unit and the testbench, so that the store's read latency, ownership and
release rules are exercised as well:

==================  ===========================================================
Unit                Cells around it in the testbench
==================  ===========================================================
rsqrt_unit          none
channel_rebuild     candidate_store (written on rx_clk), channel_store
correlation_engine  channel_store, matrix_store (read back on sel_clk)
greedy_selector     ram_sdp as the matrix store, written on a 93.75 MHz clock
zf_solver           ram_sdp as the channel store (four banks, two-cycle read)
==================  ===========================================================

Running
~~~~~~~

One command builds and runs a testbench::

    tests/unit/run.sh <unit> [--bad]

It builds in ``build/unit/<unit>/``, prints one line per case and ends with
the line ``<unit>: N passed, M failed``. A case passes when every word
matches and its cycle count meets the bound given below. The script exits
non-zero on any failure, and also when a source file is missing, the build
fails, no result line is printed or the simulation runs past 120 s. Each
testbench also stops itself with a failure after 100 ms of simulated time.
Unset state is randomized (``--x-initial unique`` with
``+verilator+rand+reset+2``), so a unit that relies on an unreset register
shows it.

With ``--bad`` the generator flips the lowest bit of one expected word (an
entry of the n = 48 correlation, the last G word of the first selector group,
one weight of the first solver problem, one stored channel word, the y1 of
x = 2^34 - 1), and the run must fail. ``tests/unit/run_all.sh`` runs every
unit both ways. It fails unless each normal run passes and each flipped run
adds failures of its own, reported as mismatches rather than as a broken
build.

Cases
~~~~~

==================  ==========================================================
Unit                Cases
==================  ==========================================================
rsqrt_unit          1, 2, 3, 2^32 - 1, 2^32, 2^33, 2^34 - 1, 2^34, 2^40 - 1,
                    every power of two below 2^40 with both neighbours, both
                    ends of each of the 96 seed intervals of z, 3,000 random
                    values of random bit length and the 452 committed values
                    (3,208 in all), back to back at the unit's own rate
channel_rebuild     a full lane drop (48 candidates, all seven subbands) with
                    unused beam slots, a silent candidate and one with every
                    coefficient at -32,768; 45 candidates in the other slot
                    buffer; the eight committed problems; a full-scale
                    codebook with 30 candidates reaching exponent 17; n = 1
                    and n = 0. Each problem is run spaced and back to back
                    and the first again with a reset in mid-problem
correlation_engine  n = 48 (two drops), 47, 12, 8, 2, 1 and 0, the eight
                    committed problems, and n = 48 again after a dp reset in
                    mid-problem. The n = 48 drops hold 45 and 76 pairs that
                    are at least 40 dB and 7 exponent steps apart (widest
                    60.7 dB and 10 steps), and n = 12 and n = 2 are made of
                    the strongest and weakest users of a drop. n = 8 has
                    components at the ends of the 17-bit range
greedy_selector     n = 48 with K = 8 (two drops), a floor that stops the
                    growth at K = 3 and the floor one below it (K = 8), all
                    priorities zero, four eligible of 48, three ties (equal
                    keys, keys equal through the exponent, keys equal after
                    mantissa truncation with the larger product on the
                    higher index), n = 1, n = 0, a 60 dB pair that both join
                    the group, full-range entries, and the eight committed
                    problems. Unused store addresses hold random words
zf_solver           the selector cases above with their channels, N = 4,096,
                    2^16 and 2^22 on a full group, a loaded near-far group
                    and the eight committed problems
==================  ==========================================================

Checks
~~~~~~

The correlation testbench checks every write of the engine as it happens
(address inside the problem, each address once, value) and then reads the
whole problem back through the matrix store's selector port after the store
has offered it with its count and problem number. The selector testbench
runs all problems back to back twice, first with group_ready high to count
cycles and then with group_ready low at random in a quarter of the cycles,
and checks that a word offered while group_ready is low is held unchanged.
It also checks one matrix_release per problem, and it rewrites a half only
after that release, so a release that comes too early shows as a mismatch. The solver testbench accepts the
weights in any order but each layer and port exactly once, and compares the
17-word decision record. Every testbench with a reset pass asserts the
unit's reset in the middle of a problem and offers the same problem again in
the first cycle after the reset ends.

The cycle bounds are:

==================  =========================================  =====================
Unit                Bound per problem                          Measured
==================  =========================================  =====================
rsqrt_unit          none, one value at a time                  12 cycles latency
correlation_engine  exactly 8 n (n + 1) / 2 + 11 dp_clk        9,419 at n = 48,
                    from take to done, at most 11 for n = 0    2 at n = 0
greedy_selector     7,000 sel_clk from accept to the last      2,291 to 2,540 at
                    group word                                 n = 48
zf_solver           9,408 dp_clk from the first group word to  4,006 at K = 8,
                    the last output word                       4,858 with a load
channel_rebuild     exactly 64 n + 38 dp_clk from start to     3,110 at n = 48
                    done, at most 38 for n = 0
==================  =========================================  =====================

When the next channel half is full and a matrix half is free, the engine
takes the next problem in the cycle of the previous done, so seven problems
at n = 48 take 7 x 9,419 cycles. Longer gaps in the testbench's output come
from its own filling and read-back.

The specification gives the correlation as 9,408 cycles "and fill" and the
rebuild as 64 cycles per candidate, with no figure for the fill. The 11 and
38 cycles are what the engine and the rebuild show at every n from 1 to 48.
They are held exact so that a row or candidate change that costs a cycle
fails. The solver bound is one correlation, because the selector and the
solver of a problem run during the next problem's correlation.

A longer run adds random drops to every case list except the rsqrt one, with
``--drops=N`` (seeds from 100, carriers and subbands in turn, a different
noise register per solver drop, one lane drop per rebuild load). It is not
part of CI.

Results
~~~~~~~

The last run of ``tests/unit/run_all.sh``:

==================  ======  ======  ===========================================
Unit                Passed  Failed  Flipped word
==================  ======  ======  ===========================================
rsqrt_unit          3,208   0       caught (1 failed)
channel_rebuild     35      8       caught (3 more failed)
correlation_engine  17      0       caught (2 failed)
greedy_selector     43      0       caught (3 failed)
zf_solver           51      0       caught (3 failed)
==================  ======  ======  ===========================================

With ``--drops=100`` the counts were 117 passed for the correlation engine,
243 for the selector and 451 for the solver, none failed, and 235 passed and
the same 8 failed for the rebuild. Each of these runs took 40 to 71 s.

The eight rebuild failures are the back-to-back problems that follow another
problem directly (n48_subband1 to n48_subband6, extreme_subband3 and
extreme_subband6). The rebuild accepts a start in the cycle in which it
signals chan_fill_done, before the channel store has moved its fill pointer,
so it fills the half that it has just handed over. The first mismatch is
n48_subband1, compact 0, port 0, which holds the subband 0 result. Every
problem passes when it is started two cycles after the previous done, and
the spaced pass shows that the arithmetic matches.

Beyond the flipped words, each other kind of check was seen to fail once:

* The cycle bounds, by building with a tighter bound
  (``tests/unit/run.sh correlation_engine -GFILL=10``, and likewise
  ``greedy_selector -GCYCLE_LIMIT=2300``, ``zf_solver -GCYCLE_LIMIT=4000`` and
  ``channel_rebuild -GFILL=37``). Every case above the bound failed.
* The reset pass, with a copy of the correlation engine in the build folder
  whose reset left the read pipeline's valid tags alone. The rerun after the
  reset failed and every other case passed.
* The stream hold check, with a copy of the selector whose group_data shows
  the next word while group_ready is low. Only the hold check failed, because
  every accepted word was still right.

The copies were made for these runs only and are not kept.

Not covered
~~~~~~~~~~~

* rsqrt of 0, which the specification leaves undefined. The selector never
  asks for it and the solver uses max(x, 1).
* The rebuild's raw channel at the very edge of the format. A candidate whose
  four beam slots hold one beam with I = Q = -32,768 at a port, with all its
  coefficients at -32,768, has a Q sum of 2^33, one past the 34 bits that the
  specification gives, and the model stops with an overflow there. The
  full-scale codebook of the tests keeps Q of that beam at -32,767.
* Clock drift and random phase between the two clocks of a store. The
  testbenches run each store's clocks at fixed periods.
* The lane wrapper and lane_control, which the top-level testbench covers.

Top-level testbench
-------------------

The top-level testbench (``tests/top/tb_top.sv``) runs the real mimo_top in
Verilator 5.046 with ``--binary --timing``, surrounded by models of the
board: the 25 MHz oscillator, the PHY, the timing endpoint, the two
beamforming devices and their status pairs. The DU's frames and every
expected result come from the model's top-level cases in ``tests/cases/top/``
(formats in ``tests/cases/README.md``). The bench sends the frames and
compares what comes back, and it computes nothing of the lane arithmetic
itself. Each register response is compared byte for byte, each decisions
frame except its sequence number, and every weight word of every slot frame
on both links.

Models around the image
~~~~~~~~~~~~~~~~~~~~~~~

Every external clock drifts on its own, with a fixed offset and a slow
triangular wander around it. Everything else comes from the image's PLLs,
so tx_clk, dp_clk, sel_clk and both link clocks carry the oscillator's
drift.

=====================  ====================  ==================================================
Model                  File                  Behaviour
=====================  ====================  ==================================================
board oscillator       clock_source.sv       25 MHz, +35 ppm, +/-8 ppm wander over 700 us
PHY                    phy_model.sv          RXC 125 MHz, -62 ppm, +/-6 ppm wander. Sends
                                             seven 0x55, SFD, frame and FCS, with RXD and
                                             RX_CTL leading each RXC edge by a quarter period
                                             (receive delay on), at least 12 idle bytes between
                                             frames and per-frame stalls. RXC stays low while
                                             phy_reset_n is low and for 2 us after. On transmit
                                             it samples a quarter TXC period after each edge and
                                             checks preamble, SFD, TX_ER and FCS.
timing endpoint        timing_endpoint.sv    tim_clk 125 MHz, +21 ppm, +/-4 ppm wander. PPS as
                                             in the specification's slot timing, driven on the
                                             falling edge of tim_clk. Keeps its own time
                                             through a clock stop. Injects the faults listed
                                             below.
link receiver          link_receiver.sv      Samples each data pair half a bit after every edge
                                             of the forwarded clock, finds word alignment by
                                             hunting for the sync pair in both possible phases,
                                             then reads header, payload and CRC. An abort word
                                             in the payload ends the frame, and so do eight
                                             missing clock periods.
device status          device_status.sv      The assumed status format of the interface page:
                                             idle high, start bit, 16 bits LSB first, stop bit,
                                             1 us per bit
=====================  ====================  ==================================================

ECP5 primitives
~~~~~~~~~~~~~~~

Yosys 0.69 installs simulation models of the fabric cells (LUT4,
TRELLIS_FF, CCU2C and the others that ``cells_sim.v`` includes), and every
build reads ``cells_sim.v`` from ``/usr/local/share/yosys/ecp5/``. The image
instantiates none of those cells, though. Every primitive that it does
instantiate exists there only as a black box (``cells_bb.v``, and an empty
DP16KD in ``cells_sim.v``), so the bench has its own models in
``tests/top/models/``. They come before ``cells_sim.v`` on the Verilator
command line, because Verilator keeps the first of two modules with one
name.

==========  ===============================================================
Primitive   Testbench model
==========  ===============================================================
EHXPLLL     Measures every CLKI period and sets the VCO period to
            period x CLKI_DIV / (CLKFB_DIV x feedback output divider), so
            the outputs follow the reference's drift. Each output toggles
            every DIV half VCO periods. LOCK rises after 64 reference edges
            whose periods agree within 1 %. RST (with PLLRST_ENA) or a
            missing reference edge drops LOCK and stops the outputs. Static
            and dynamic phase, CLKFB and jitter are not modelled.
ECLKSYNCB   STOP is taken while ECLKI is low.
CLKDIVF     DIV "2.0" only. A rising ALIGNWD slips the output by one ECLK
            cycle.
ODDRX2F     D0 to D3 captured on SCLK, sent D0 first on the following two
            ECLK cycles, rising edge first.
ODDRX1F     D0 and D1 captured on SCLK and sent one cycle later, D0 while
            SCLK is high.
IDDRX1F     Q0 is the bit sampled on a rising edge and Q1 the bit sampled
            on the falling edge after it, both presented on the next rising
            edge.
USRMCLK     Present so that the image elaborates. No flash is modelled.
DP16KD      The 512 x 36 pseudo dual-port mode that ebr_sdp uses, written
            with that cell and described in doc/ebr_sdp.rst.
==========  ===============================================================

``tests/top/run.sh pieces`` tests these models and the bench's own models
without the image: the PLL chain of the clock plan against the measured
frequencies (each within 0.5 ppm of the oscillator's offset), the link
receiver against a serializer built from the ODDRX2F, CLKDIVF and EHXPLLL
models (slot, fallback, aborted and bad-CRC frames and a link reset
in mid-payload), the PHY against capture and drive flops built from the DDR
models, and the timing endpoint with every fault against a small decoder.

Scenarios
~~~~~~~~~

==========================  ==================  ========  ========================================
Command                     Slot, second        Case      Content
==========================  ==================  ========  ========================================
``tests/top/run.sh short``  100 us, 7 slots     short     the CI run below
``run.sh short --bad``      as short            short     one expected weight word flipped (link 0,
                                                          first slot, word 100), must fail
``run.sh long``             1 ms, 25 slots      long      20 consecutive slots at 48 candidates on
                                                          both carriers, written by
                                                          ``model/cases.py --long 20`` into
                                                          ``build/top/long/``
``run.sh reference``        100 us, 7 slots     short     loss and return of the reference and
                                                          every PPS fault, below
``run.sh pieces``           none                none      the models on their own
==========================  ==================  ========  ========================================

Slots and seconds are shortened through mimo_top's TIM_CYCLES_PER_SLOT,
TIM_CYCLES_PER_SECOND and FLYWHEEL_CYCLES_PER_SLOT, and PHY_RESET_CYCLES is
500. With a shortened second the image counts the slot number as seconds x
slots per second + slot in second, which is the specification's rule at the
real second. The bench chooses the endpoint's first seconds word so that
the image locks at least five slots before the case's first target slot,
and it sends the requests of slot T when the endpoint's own count reaches
slot T - 4, so every request is two slots clear of the cut-off.

The short run goes through these steps:

#. Board reset for 2 us. The PHY leaves reset when the image releases
   phy_reset_n.
#. The case's 14 configuration frames, each sent after the previous one has
   been answered, as a DU must while requests may be in flight. A copy of the
   settings frame with a bad FCS goes just ahead of the good one and must not
   be answered, and the commit follows a stall of 20 us.
#. An rx reset in mid-traffic. A CONTROL write of bit 0 is followed at once
   by a 180-operation frame, and the rx reset must start while that frame is
   on the wire, which must then go unanswered. A second rx reset is followed
   by a two-read frame whose first preamble nibble is sampled on the first
   rx_clk edge after the image's rx_reset falls, and it must be answered.
#. Two good status words and one with a bad stop bit on each status pair.
#. STATUS is polled until the reference is good. TIME must then match the
   endpoint's seconds and slot, and 0x001E and 0x001F must hold two good
   words, one error and the last word.
#. The requests of each slot. The first slot's first request frame is sent
   once with a bad FCS before its good copy, and a 10 us stall separates the
   carriers.
#. The bench waits for both slot frames on both links and both decisions
   frames, and dumps the event counters into the log.

Checks
~~~~~~

The limits are the specification's where it gives one.

===============================================  ==============================================
Check                                            Passes when
===============================================  ==============================================
image frames                                     preamble, SFD and FCS good, no TX_ER
register responses                               equal to the case, or to the bench's own
                                                 expectation for its frames (read data of
                                                 STATUS and TIME not compared there)
decisions frames                                 equal to the case except bytes 16 and 17
                                                 (sequence number), one per slot
link frames                                      CRC good. A slot frame has flags 0, length
                                                 7,168 and every word equal to the case. A
                                                 fallback frame has length 32, flags fallback
                                                 and cancel and the fallback weights (all
                                                 zero, never written)
every slot                                       exactly one whole slot frame on each link
both links                                       the same frames in the same order (target,
                                                 sequence, flags, length, aborted), starting
                                                 less than 1 us apart
latency                                          last request byte to last weight word at most
                                                 1.5 ms, from the RXC edge that samples the
                                                 last FCS nibble of the slot's last request
                                                 frame to the end of the last payload word on
                                                 the later link
reference fault                                  header of a marked fallback frame (flags
                                                 fallback, reference, cancel) on both links
                                                 within 10 us, sent twice (second sync within
                                                 200 ns of the first frame's end), no slot frame
                                                 after the fault, and for a fault in mid-frame
                                                 the slot frame aborted
recovery                                         reference good within 3 slots of a good PPS,
                                                 TIME in step with the endpoint, no fallback
                                                 frame in the next slot, and the reference then
                                                 good for a second and two slots
===============================================  ==============================================

The moment from which a fault counts is the sampling edge of the pulse for
an early pulse, a glitch and a wrong word, the expected pps_high for a
missing or late pulse, and the last tim_clk edge for a clock stop.

Reference faults
~~~~~~~~~~~~~~~~

The reference run locks, then injects one fault at a time and waits for
recovery and a settled second before the next:

=========================  =========================================================
Fault                      Injection
=========================  =========================================================
clock stop in mid-frame    tim_clk stops for 2 slots 10 us into slot frame payload
clock stop between frames  tim_clk stops for 3 slots
missing PPS                the next pulse is not sent
early PPS                  the next pulse 1,000 cycles early
late PPS                   the next pulse 1,000 cycles late
one-cycle glitch           one high cycle a third of a second from the last pulse
wrong seconds word         the next pulse carries seconds + 5
glitch during recovery     tim_clk stops for 1 slot just after a pulse, and a glitch
                           comes 2.5 slots after the clock returns, before the good
                           pulse
=========================  =========================================================

A late pulse is well formed and carries the seconds that the image counted
through the fault, so the image takes it as the recovery pulse and realigns
to it, 1,000 cycles off. The next on-time pulse is then outside the window,
which is a second fault, and the image recovers on the pulse after. The
bench expects exactly this one later fault. It follows the specification's
recovery rule, which sets no bound on the candidate's timing.

Results
~~~~~~~

The last runs, on the files of commit 6960214:

========================  ================  =========  ==================================
Run                       Result            Simulated  Wall time (build, simulation)
========================  ================  =========  ==================================
``run.sh short``          356 passed        1.5 ms     60 s, 105 s
``run.sh short --bad``    355 passed,       1.5 ms     build reused, 105 s
                          1 failed
``run.sh long``           1,689 passed      48.8 ms    5 min, 760 s
``run.sh reference``      2,298 passed      17.5 ms    5 min, 258 s
``run.sh pieces``         83 passed         0.6 ms     about 1 min, 1 s
``run.sh pieces --bad``   79 passed,        0.6 ms     build reused, 1 s
                          4 failed
========================  ================  =========  ==================================

The flipped run fails on exactly the flipped word ("link 0 slot 10: 1 of
7,168 words differ, first at 100 (0d32, expected 0d33)"). The pieces' flipped
runs change one word on the link, one expected RGMII byte and one expected
seconds word, and each bench fails on it.

Latency and slot rate. In the short run the two slots took 214.6 and 285.8
us from the last request byte to the last weight word. In the long run, at
48 candidates on both carriers and the real slot, every one of the 20 slots
was on both links whole and equal to the model:

=====================================  ====================
Figure                                 Long run, 20 slots
=====================================  ====================
latency, first slot                    895.7 us
latency, slots 2 to 20                 871.5 to 875.2 us
interval between last weight words,    997.5 to 1,003.7 us
slots 3 to 20
link start skew                        1.2 ns (set by the
                                       bench, see below)
=====================================  ====================

The first slot takes about 22 us longer, which is close to the codebook copy
that the lanes make before they start it. We did not trace it further.

Reference faults. Every fault was marked on both links well inside 10 us,
the marked fallback frame went out twice, and the image recovered on the
pulse given below without a reload. The counters showed 9 reference faults
and 10 recovery pulses, the first lock included.

=========================  ==========  ==========  ===============  ========  ======
Fault                      Mark,       Mark,       Recovery pulse   Fallback  Later
                           link 0      link 1      after the fault  frames    faults
=========================  ==========  ==========  ===============  ========  ======
clock stop in mid-frame    1.156 us    1.158 us    396.8 us         7         0
clock stop between frames  1.134 us    1.135 us    847.8 us         12        0
missing PPS                0.227 us    0.228 us    700.0 us         10        0
early PPS                  0.198 us    0.199 us    708.0 us         11        0
late PPS                   0.224 us    0.226 us    8.0 us           3         1
one-cycle glitch           0.202 us    0.203 us    129.3 us         4         0
wrong seconds word         0.605 us    0.606 us    700.0 us         10        0
glitch during recovery     1.132 us    1.133 us    699.7 us         10        0
=========================  ==========  ==========  ===============  ========  ======

Not covered
~~~~~~~~~~~

* Resets of the dp, sel, tim, sclk and tx domains at the top level. Only the
  rx domain is reset in mid-traffic with an access in the first cycle after,
  and the tim domain through the loss of tim_clk.
* Loss of rx_clk or of the PHY link during traffic, and the PHY's in-band
  status.
* Codebook, floor and noise writes during request traffic, at several phases
  of a slot. The runs use the case's settings, written before the first
  request.
* Fallback weights other than zero, and CONTROL bit 8 (forced fallback).
* The flash updater, MDIO and PROGRAMN, which the image does not drive yet.
* Jitter, static PLL phase and a slow lock. Both link PLLs lock at the same
  instant, and the bench starts the right one's outputs 1.234 ns late, which
  is the only source of the link skew measured above.
* One set of clock offsets. Other offsets and wander have not been run.
* Four-state behaviour and the synthesized netlist. Verilator simulates two
  states, and the bench has only been run on the RTL.
* Line coverage, which has not been measured.
* ODDRX2F, IDDRX1F, ODDRX1F and the PLL follow our reading of the
  primitives, checked only against each other in the piece benches, and no
  board has run them.
