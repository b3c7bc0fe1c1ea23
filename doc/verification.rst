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
greedy_selector     3,700 sel_clk from accept to the last      2,288 to 2,525 at
                    group word at n = 48, scaled to other n    n = 48, K = 8
                    by the formula of selector.rst
zf_solver           5,000 dp_clk from the first group word to  4,026 at K = 8,
                    the last output word                       4,944 with a load
channel_rebuild     exactly 64 n + 54 dp_clk from start to     3,126 at n = 48,
                    done, at most 54 for n = 0                 14 at n = 0
==================  =========================================  =====================

When the next channel half is full and a matrix half is free, the engine
takes the next problem in the cycle of the previous done, so seven problems
at n = 48 take 7 x 9,419 cycles. Longer gaps in the testbench's output come
from its own filling and read-back.

The specification gives the correlation as 9,408 cycles "and fill" and the
rebuild as 64 cycles per candidate, with no figure for the fill. The 11 and
54 cycles are what the engine and the rebuild show at every n from 1 to 48
(the rebuild's 54 are the first candidate's search and fetch, the last
one's MAC pipeline and its port drain, lane.rst). They are held exact so
that a row or candidate change that costs a cycle fails. The selector and
solver bounds are the unit limits of the specification's latency model
(Sizes and margins), at which a slot right behind another still ends inside
1,500 us. On the same committed problems at K = 8 the solver smoke test
counts 42 cycles fewer (3,984 and 4,902). The group feed is not the cause,
since a copy of this testbench that gives one group word per cycle still
counted 4,025 before the solver's output register, and we have not traced
it further. The schedule model takes
this testbench's figures.

A longer run adds random drops to every case list except the rsqrt one, with
``--drops=N`` (seeds from 100, carriers and subbands in turn, a different
noise register per solver drop, one lane drop per rebuild load). It is not
part of CI.

Results
~~~~~~~

The last run of ``tests/unit/run_all.sh``, on commit 64314e9:

==================  ======  ======  ===========================================
Unit                Passed  Failed  Flipped word
==================  ======  ======  ===========================================
rsqrt_unit          3,208   0       caught (1 failed)
channel_rebuild     43      0       caught (3 failed)
correlation_engine  17      0       caught (2 failed)
greedy_selector     43      0       caught (3 failed)
zf_solver           51      0       caught (3 failed)
==================  ======  ======  ===========================================

With ``--drops=100`` the counts were 117 passed for the correlation engine,
243 for the selector and 451 for the solver, none failed. Each of these runs
took 40 to 71 s. The rebuild passed 243 of 243 with ``--drops=100`` on
commit 64314e9.

The rebuild's back-to-back problems that follow another problem directly
(n48_subband1 to n48_subband6, extreme_subband3 and extreme_subband6) pass
because the channel store holds fill_ready low in the cycle in which the
rebuild signals chan_fill_done. A start therefore waits until the store has
moved its fill pointer and never fills the half that was just handed over.
The spaced pass, which starts every problem two cycles after the previous
done, passes as well.

Beyond the flipped words, each other kind of check was seen to fail once:

* The cycle bounds, by building with a tighter bound
  (``tests/unit/run.sh correlation_engine -GFILL=10``, and likewise
  ``greedy_selector -GCYCLE_LIMIT=2300``, ``zf_solver -GCYCLE_LIMIT=4000`` and
  ``channel_rebuild -GFILL=53``). Every case above the bound failed (41 of
  the rebuild's 43, all but the two at n = 0).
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

Shared selector smoke test
--------------------------

``tests/unit/shared_selector_smoke/run.sh`` runs shared_selector on sel_clk
between two modelled matrix stores and two group sinks with random stalls,
once for lanes 0 and 2 and once for lanes 1 and 3. Every group word is
compared with the model's group stream. Seven cases are counted: turns when
both lanes offer, one lane alone and then unbalanced offers, releases to the
owning lane in order, group order per lane, the owning lane's growth floor
(the same matrix with different floors on the two lanes), groups held to
their lane while a stalled lane holds the selector, and 14 problems at n =
48 within 14 x 3,700 sel_clk cycles (32,570 measured). With ``--bad`` one
expected word is flipped and the run must fail (10 passed, 4 failed). Eleven
faults planted one at a time in copies of the RTL were each caught, among
them a grant that ignores the last lane served, the release sent to the
grant instead of the owner, the floor of lane s only, and the lane test p >
14 instead of p >= 14, which only the second pair catches. The sinks do not
model the group FIFO, and resets and the dp_clk side are not covered.

Link status smoke test
----------------------

``tests/unit/link_status_smoke/run.sh`` runs two status receivers and
link_status with their sclks 0.01 % apart and out of phase with tx_clk. A
device model sends words bit by bit at 1 Mb/s, and the bench reads every
register through the peripheral port. Its 80 checks cover the three word
kinds, the state and fault flag, event and level counting, partial and full
EVENTS clears, refused writes, the loss of one link while the other keeps
sending, a link reset after an odd number of words and of framing errors, a
link reset in the middle of a word, and a tx_clk reset (with both sclk resets, as the core lock gives) in the
middle of a word followed by a read in the first cycle after it. The fault
flag came 68 ns after the middle of the stop bit, and the loss exactly
43,750 tx_clk cycles after the cycle that took the last valid word.

With ``--bad`` the run flips one expected counter and then builds four
copies of the RTL, each with one planted fault: inverted parity, no
absorption of the toggles that a link reset clears, a loss one cycle early,
and a receiver that hunts for a start bit straight after its reset. All
five runs failed, as they must. The bench has no drift beyond
the fixed sclk offsets and no status word closer than 3 bit times.

The short top-level run passed 356 of 356 with the new flags. Every
decisions frame there has flags 0x71, because link 1's last valid word
(0xA502) reports a fault and both links fall silent long before the first
slot. With the two fault bits swapped in a copy of decision_builder the run
failed 2 checks (slots 10 and 11, byte 15 read 0x69 against 0x71).

PHY management smoke test
-------------------------

``tests/unit/mdio_master_smoke/run.sh`` drives peripherals on its bus, with
mdio_master behind it and a small clause 22 PHY model at address 0x1F that
answers reads 100 ns after each MDC rise. It sends a write frame, a read that
the model answers and a read to an address where nothing answers, and
compares the line at every MDC rise with the bit lists of
tests/cases/mdio_smoke/frames.txt. It also checks that the image leaves the
line alone from the read turnaround on, MDC's 25-cycle halves, that MDIO
changes only as MDC falls, the refusal of a second command while busy,
MDIO_DATA after each frame, the unmapped windows, the power-on hold and
PHY_CONTROL (40 checks). With ``--bad`` one expected bit of the write frame
is flipped, and the run must then fail on that frame's bit comparison. Four
faults planted one at a time in copies of the RTL were each caught: MDC
raised three cycles late (MDC timing), a write turnaround of 11 (line bits),
the answer flag taken from data bit 15 (MDIO_DATA of the answered read,
whose data 0xC04D has bit 15 set for this reason) and the answer select of
peripherals fixed to the MDIO window (the unmapped windows). The bench
takes each answer in the third cycle after its strobe, where the register
bridge's landing register takes it (specification, peripheral bus), and
changes per_address after the strobe, so an answer taken from the wrong
cycle shows. The top-level MDIO path (the tristate pad and the bridge's
window) is not covered by this bench.

Pulse crossing unit test
------------------------

``tests/unit/pulse_cross/run.sh`` (``make smoke-pulse_cross``) builds
pulse_cross, the four-phase request and acknowledge cell, for six clock
pairs: sclk to tx_clk, dp_clk to tx_clk, sel_clk to dp_clk, tx_clk to
tim_clk, and a fast and a slow side each way. Each build runs 300 trials. A
trial sends one to three spaced pulses, each of which must arrive exactly
once within one source and four destination periods, and checks that every
pulse sent so far has arrived. It then resets the source side, the
destination side or both for 1 to 8 cycles, released just after an edge of
the side's own clock as reset_sync does. In half the trials a pulse is sent
shortly before the reset, and in three quarters one is sent in the first
source cycle after it. The trial fails when more pulses arrive than were
sent, when the pulse of the first cycle after the reset is lost, when a
spaced pulse is late, or when dst_pulse is unknown. A pulse in flight at
the reset may be lost, and those are counted.

==================  ====================  =========  ======  ==========
Source/destination  Resets (source,       In-flight  False   Lost after
period (ps)         destination, both)    lost       pulses  a reset
==================  ====================  =========  ======  ==========
8,000 / 7,996       103, 101, 96          73         0       0
10,668 / 8,000      103, 101, 96          51         0       0
13,332 / 10,668     103, 101, 96          59         0       0
8,000 / 8,004       103, 101, 96          69         0       0
4,000 / 13,332      103, 101, 96          131        0       0
13,332 / 4,000      103, 101, 96          19         0       0
==================  ====================  =========  ======  ==========

All six pairs passed, none late. With the toggle cell that pulse_cross
replaced, given to run.sh as its argument, the test failed on all six pairs
with 42 to 105 false pulses each, and at 4,000 / 13,332 ps it also lost 50
pulses sent in the first cycle after a reset.

Candidate buffer handover test
------------------------------

``tests/unit/candidate_handover/run.sh`` (``make smoke-candidate_handover``)
runs request_parser and the whole lane_array on their own rx_clk, tx_clk,
dp_clk and sel_clk, with a model of the receive ring in front of the parser
and the lanes' guard time cut to 400 dp_clk cycles. Every slot is a pair of
zero-count request frames with the last-frame flag, so the lanes start it
without candidates. The bench first gives 40 lane resets as
CONTROL bit 1 does. After each, a slot opens during the guard time and
closes one rx_clk cycle later than in the trial before, so the closes are
taken from 7 dp_clk cycles before the guard end to 21 after it. It then
gives 80 pairs of an rx reset and a lane reset whose releases are swept
across each other in 1 ns steps, each followed by one slot.

In every dp_clk cycle outside the resets, a buffer that lane control holds
must be one that the parser counts as given to the lanes. Every slot must
start, and no request frame may be refused, late or dropped. The run passed
with 120 starts and no error cycle in 87 ms simulated (215 s). On the RTL
before fix C (214fd78, with the bench's lanes_reset connection left out) it
failed with 2,909 errors, among them 27 slots that never started and 54
request frames refused.

Tests of design review cases
----------------------------

These benches and one timing smoke group were written for review cases that
had no test. Each is in ``make smoke``, and each has a ``--bad`` form that
must fail its checks, which ``run.sh --bad`` confirms.

CUTOFF change (``tests/unit/cutoff_change/run.sh``). The ethernet_port smoke
bench replays a case from ``make_case.py`` into ``tests/cases/cutoff_change``
with the local slot number held at 100. CUTOFF is written to 4, and a request
for slot 102 sent at the minimum gap behind the write is late. CUTOFF is then
written to 1, and the same request at the minimum gap behind that write is
taken, followed by slot 103, which closes 102. Writing 4 again closes slot
103 with no further frame, and a request for 104 is late. The check compares
all 343 lane events, the five transmitted frames and the late count in
0x0014. The ``--bad`` case expects the lead as it stood before each write,
as a value sampled once would behave, and fails on the lane events and on
the late count.

Abort word with a flipped bit (``tests/unit/link_abort_flip/run.sh``). The
link framer smoke capture is received again by that test's receiver model,
once for each of the 16 bits of the first abort word flipped, in each of the
ten cases that send abort words. The mark (the flags word of the first whole
fallback frame for the commanded target) must arrive within the
specification's 10 us of the abort command. It arrives 13 to 18 sclk cycles
(104 to 144 ns) after the command whichever bit is flipped, because the
second abort word still drops the frame. The ``--bad`` form flips the same
bit in both words, as a single abort word would be hit. The receiver then
counts the fallback frames as payload and misses the mark in all nine cases
whose abort words are inside a frame. The tenth, with the abort words in
the CRC's place, still fails its CRC and keeps its mark.

Slot number crossing (``tests/unit/slot_cross/run.sh``). The settings
handshake_cross of ethernet_port carries a 16-bit slot count that steps
every 12 to 40 tx_clk cycles at random, through all 65,536 values and the
wrap. Each bit of the held word reaches the rx_clk flops with its own
routing delay of up to 6 ns, drawn once per run, so a word that changed
within that time before its capture would be read as a mix. Every word on
the rx_clk side must be a value that the count held no more than 10 tx_clk
and 10 rx_clk periods before, and must equal the crossing's output. The run
uses rx_clk 125 ppm fast, 125 ppm slow and at the same frequency. The
``--bad`` form samples the count with two bare flops, as the review's
failing case does, and fails with 6,184 torn words.

Loss of the core lock (``tests/unit/core_loss/run.sh``). clock_reset runs
on the PLL model, and the bench stops clk25 eight times, so that the core
PLL loses its lock and stops tx_clk, dp_clk and sel_clk. Every domain reset
must be high 1 ns after the lock falls and stay high while the clocks are
stopped, with no tx_clk edge, and tx_reset must fall on the third tx_clk
edge after the lock returns. The ``--planted`` form passes tx_reset through
a plain flop after tx_sync, which cannot assert without a clock, and fails.

Fallback table copy (``tests/unit/fallback_copy/run.sh``). The register
bridge and the link sequencer run together on tx_clk, with the reference
bad, so that every flywheel boundary (600 cycles) copies the table and
commands a fallback frame on both links. The framer stand-ins stay busy for
4 cycles after each command. Each register frame writes link 0's 16
FALLBACK entries, reads for 24 cycles and writes link 1's 16, every word
naming the frame's version and its entry. At each abort and fallback
command the link's copy must hold one version whole, the same on both
links, no older than the last frame applied before the boundary and no
newer than the last frame whose first word came before it. After a tx
reset it must read zero. The cases are:

* a frame that completes 4 cycles before to 40 after the pass start, with
  the crossings still, and again with them held busy for 12 cycles from the
  boundary, which delays the pass (90 cases);
* frame A applied inside a slot and frame B completing 6 cycles before to 4
  after the next pass start (11 cases);
* link 1 in reset for 60 cycles, from 20 cycles before to 10 after the
  boundary that follows a table change (7 cases);
* a tx reset while a frame is received, at its last word, while a pass holds
  it, while it executes and near the end of its execution (5 cases), each
  followed by a copy of zeros and a new frame that the next copy must carry.

All 113 cases pass, with 704 commands checked. The pass starts one cycle
after slot_tick and runs copy_running for 18 cycles. A frame that completes
up to 1 cycle before the pass start is in that boundary's copy, and a later
one waits for the pass and is in the next. With the crossings busy the pass
waits, and frames completing up to 10 cycles after the nominal start are in
it. ``--bad`` builds the bench once per planted fault:

====================================================  ============
Planted fault                                         Cases failed
====================================================  ============
table_settled held high, so copies meet writes        25
table_settled low from a tx reset until a frame       5
fallback commands held only while a copy runs         94
link 1's copy enables held off during its reset       7
====================================================  ============

With the first fault the copies hold mixed versions and the bridge reports
its write during a copy. With the second the abort after the reset waits
for the next frame and carries it. With the third the commands leave before
the boundary's copy and carry the table before it. With the fourth link 1
keeps the older table.

Fallback pair (``tests/unit/fallback_pair/run.sh``). The link sequencer, both
command crossings and both framers run as mimo_top wires them, with
1,000-cycle flywheel slots, a fallback table that changes every slot, and
each sclk at tx_clk's rate in its own phase. A link reset is swept from 1
to 101 cycles before a boundary, so that the boundary's fallback command
meets every part of the pair. Further groups reset the other link, the
core, either link or tx alone while the boundary's command waits in a
crossing, recover while it waits, send a slot command after a tick that
ends fallback during a first copy, reset link 1 alone just before a
boundary, and force fallback while a slot frame is held behind a pair.
Every pair's first copy must be whole, two whole marked frames must
follow each abort, each fallback frame must carry its own slot's table and
target, command_ready must stay low from the abort to the first copy's
last payload word, and no copy may change while a crossing is busy. All
11,650 checks pass. With 6038dab's framer, which let a fallback command cut
the first copy, 1,015 of 10,902 fail, among them 18 of the 19 aims that put
the boundary's command in the first copy's payload. ``--bad`` plants a bad
CRC bit in a first copy, a stale slot's weights and a wrong sequence number,
each with the CRC made good, and each is caught.

The timing smoke sweep group also offers a finished slot 3 cycles before to
3 after the cycle in which a delayed copy writes its last word (19 cycles
after table_settled rises). All seven cases send the slot frame on both
links and return its buffer with no command while the copy is owed, and
the group's bad input fails each of them. The group passes 47 cases.

None of these benches found a miss. They do not cover a frame sent after a
boundary that completes before a pass delayed by busy crossings, because
the bench's frames are 185 words long. The bridge is driven at its request
port, so the parser and the register FIFO are not part of the fallback copy
bench.

Board unit testbenches
----------------------

The flash updater, the PHY management unit and link status each have a
testbench written from the register window and the specification, apart
from the units' own smoke benches. ``tests/unit/board_run.sh <unit>`` builds
one with Verilator and runs it, and ``make board-units`` runs all three,
each also on a copy of the design with one planted fault, which must make
the bench fail. Each bench drives the unit's window as peripherals does (a
one-cycle strobe, the answer taken in the next cycle) and talks to the same
board models as the top-level bench.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Unit
     - What the bench does
     - Planted fault
   * - flash_updater
     - Every register, the page buffer, ERASE, PROGRAM (whole and short
       pages), READ at four offsets, CHECK of 600 and 65,545 bytes against
       the model's CRC-32 ("123456789" placed at 0x410000), every refusal of
       the register table with nothing sent to the part, every write while
       busy, a flash reset in a page program's data and the retry, a flash
       reset in the cycle of a strobe and one in the cycle before a strobe,
       flash_miso held high and held low, RELOAD after a matching CHECK and
       a refused PROGRAM. The part's flash_miso changes 17 ns after each
       falling clock edge.
     - The region check lets 0x000000 to 0x3FFFFF through
   * - mdio_master
     - The power-on hold, three write frames and their reads through the
       PHY model (read data 290 ns after MDC rises, a released line seen
       high 150 ns late), the PHY identifier, busy in the next operation, a
       command while a frame is in flight, an address with no PHY,
       PHY_CONTROL and the interrupt latch, the unmapped offsets and a
       write in the first cycle after reset.
     - MDC half period of 24 tx_clk cycles
   * - link_status
     - Two status receivers on their own sclks and link_status, driven by
       two device models: the loss 350 us after reset, the end of a loss
       within 1 us and 5 cycles of the stop bit, two missing words at the
       slowest interval without a loss and three with one, faults by state,
       parity and framing errors, alarms and reports, lines held low and
       high, a low stop bit followed by a line that stays low (one framing
       error and no word until the next falling edge), a link reset after an odd number of words and errors, a
       stopped sclk, words 2 % fast and slow, an event clear in the cycle
       of the event and one cycle after it, and a write in the first cycle
       after reset.
     - The receiver no longer absorbs the toggles that a link reset clears

The flash and MDIO benches also check fixes that the design review
proposes and the specification has not taken (rows 1 to 3, 10 and 11 of
the board review). Those are counted apart, printed as misses and never
make the run fail. The last results, on the files of this page's commit:

=============  ====================  ======================  ===================
Unit           Specification checks  Review checks           Planted fault
=============  ====================  ======================  ===================
flash_updater  635 passed            2 passed, 2 missed      caught, 30 failed
                                     (rows 1 and 3)
mdio_master    65 passed             1 missed (row 2)        caught, 5 failed
link_status    132 passed            none                    caught, 2 failed
=============  ====================  ======================  ===================

Each bench takes under 5 s to run and about 20 s to build.

Netlist checks
--------------

Four checks in ``make checks`` read the synthesized netlist: the
floorplan's flip-flop count per unit (``make floorplan-check``), the I/O
band's control sets (``make control-sets``), every clock crossing, those
through logic included (``make cdc-netlist``, described in the clock and
reset plan under Clock crossings), and the memories' write ports (``make
write-ports``, below).

Memory write ports
------------------

A domain reset is asserted asynchronously and reaches its flip-flops over
fabric routing, at different times and unrelated to the write clock. If it
clears a write address, write data or buffer select while the write enable
is still high, a memory takes a write at a partly cleared address with partly
cleared data. Only the write enable of a memory whose contents outlive the
reset may therefore take it, as in the candidate store.

``make write-ports`` (flow/check_write_ports.py, in ``make checks``) reads the
synthesized netlist and traces every DP16KD and TRELLIS_DPR16X4 write port
back through LUT4, CCU2C, PFUMX and L6MUX21 cells to the TRELLIS_FF cells
that feed it. A flip-flop with an asynchronous reset (LSR connected, SRMODE
ASYNC) is a finding when it feeds an address or data pin. In the cones of the
enable, chip select and byte enable pins it is a finding unless the port's
write comes out 0 in a three-valued evaluation with that flip-flop at its
reset value and every other input unknown. So write_en resetting to 0 passes,
while a buffer select resetting to 0 fails on buffer 0's banks, which it
leaves enabled. Local reset copies (flip-flops with a constant input) are
followed to the domain reset. The check looks one flip-flop stage back only.
A memory is excepted when the reset named in its row discards its whole
contents, and the check fails on a finding outside the exceptions, on an
exception that excuses nothing, on a netlist that is missing, unreadable or
holds no memory, and on a DP16KD mode that it does not know.
tests/constraints/test_write_ports.py runs it on small made-up netlists.

On the netlist of cc405c5's RTL the check passes: 221 memory instances,
1,230 write ports, 113 instances with reset flip-flops behind them, all
of them excepted. The memories and their write sides:

.. list-table::
   :header-rows: 1

   * - Memory
     - Write clock
     - Reset flip-flops in the cones
     - Contents after that reset
     - Result
   * - Link framer weight buffers (2 x 14 DP16KD)
     - dp_clk
     - write_en only
     - must last, frames queued before a lane reset go out whole
     - passes
   * - Codebook staging copy (4 DP16KD)
     - tx_clk
     - the write enable only, which holds the refusal during a pending
       commit
     - must last while a commit is pending, since the lanes copy it after
       the reset
     - passes
   * - Candidate store, lane codebooks, channel and matrix stores, flash
       page, and the lane memories whose enable alone takes the reset
       (energy, row and raw stores, solver buffer and gains)
     - rx_clk, dp_clk, sel_clk, tx_clk
     - enable only, or none
     - candidates and codebooks must last, the rest is lost with its slots
     - passes
   * - Solver channel memory with the rsqrt seeds (4 DP16KD)
     - dp_clk
     - copy_write only
     - seeds in words 0 to 95 are never written, and address bit 8 is tied
       to 1 on the copy port
     - passes
   * - Selector seed ROM (2 DP16KD)
     - none
     - no write port
     - never written
     - passes
   * - Lane working memories (solver, selector, correlation rows, rebuild
       row, per-problem settings, the matrix store's floors)
     - dp_clk, sel_clk
     - pointers and operands on dp_reset or sel_reset
     - lost whole with the lanes' slots
     - excepted
   * - Group FIFOs (sel to dp) and the decision FIFO (dp to tx)
     - sel_clk, dp_clk
     - write pointers on sel_reset or dp_reset
     - records and groups of lost slots are dropped
     - excepted
   * - Frame ring and its descriptors, parser queue, register FIFO
     - rx_clk
     - pointers and data on rx_reset
     - dropped by an rx reset
     - excepted
   * - Counter bases, FALLBACK tables, response buffers, decision records
     - tx_clk
     - pointers and data on tx_reset
     - read as zero behind written masks, or cleared with the bridge and the
       decision builder
     - excepted

The exceptions and their reasons are listed in the script.

Planted faults
--------------

CI plants faults in copies of the design and fails unless every one is
caught. ``flow/mutants.py draw --count N --seed S [files]`` picks a code line
and an operator from the script's fixed list (a comparison or logic operator
swapped, a constant raised by one, an ``if`` inverted, a shift shortened, and
in the LPF a frequency, an I/O type or a pair of sites changed) and appends
the row to ``tests/mutants/table.csv``. ``make mutants`` runs
``flow/mutants.py run``, which copies the tracked files once per drawn row,
applies the row's fault to the copy and runs the make target that the script
maps to the row's file. That target must fail. A row holds the exact text of
its line, so the fault follows the line when it moves. Rows are only added:
a row shown to be equivalent stays with its reason and another is drawn, and
a row whose logic was deleted stays as retired.

===  ==============================  =============  =========================  ==========
Row  File                            Operator       Check                      Status
===  ==============================  =============  =========================  ==========
1    constraints/mimo.lpf            iotype_change  constraints-test           caught
2    rtl/lane/greedy_selector.sv     invert_if      unit-greedy_selector       caught
3    rtl/lane/correlation_engine.sv  plus_to_minus  unit-correlation_engine    caught
4    rtl/lane/zf_solver.sv           const_inc      unit-zf_solver             caught
5    rtl/ethernet/frame_buffer.sv    const_inc      smoke-ethernet_port_smoke  equivalent
6    rtl/ethernet/ethernet_fifo.sv   const_inc      smoke-ethernet_port_smoke  retired
7    rtl/ethernet/ethernet_ram.sv    const_inc      smoke-ethernet_port_smoke  caught
8    rtl/link/link_framer.sv         plus_to_minus  smoke-link_framer_smoke    caught
9    rtl/link/link_framer.sv         and_to_or      smoke-link_framer_smoke    caught
10   rtl/timing/link_sequencer.sv    invert_if      smoke-timing_smoke         caught
11   rtl/timing/link_sequencer.sv    eq_to_ne       smoke-timing_smoke         caught
12   rtl/timing/slot_timing.sv       invert_if      smoke-timing_smoke         caught
13   rtl/timing/slot_timing.sv       eq_to_ne       smoke-timing_smoke         caught
14   rtl/ethernet/ethernet_ram.sv    const_inc      smoke-ethernet_port_smoke  equivalent
15   rtl/ethernet/event_counts.sv    const_inc      smoke-ethernet_port_smoke  caught
16   rtl/ethernet/ethernet_fifo.sv   const_inc      smoke-ethernet_fifo        equivalent
17   rtl/ethernet/ethernet_fifo.sv   and_to_or      smoke-ethernet_fifo        caught
18   rtl/flash/flash_updater.sv      eq_to_ne       board-unit-flash_updater   caught
19   rtl/flash/flash_updater.sv      invert_if      board-unit-flash_updater   caught
20   rtl/ethernet/mdio_master.sv     invert_if      board-unit-mdio_master     caught
21   rtl/link/link_status.sv         const_inc      board-unit-link_status     caught
===  ==============================  =============  =========================  ==========

Row 16 was meant to start the write side at the wrong count after a reset,
but the operator raises the first number of its line, which is the width of
the cast in ``(DEPTH_LOG2 + 1)'(1)``. The register still takes 1. The copy
survived both the Ethernet smoke test and the FIFO test below, and Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``) proves it equal to the
RTL, so the row is kept as equivalent and row 17 was drawn from the same
file in its place. The value change itself, 1 to 2 in the same line, was
planted by hand and fails 40 of the FIFO test's 63 checks. Row 21 selects
bit 4 of the four-bit ``reg_address``. Verilator builds it with a SELRANGE
warning and reads the bit as 0, so an EVENTS clear never reaches link 1.

The rows in flash_updater, mdio_master and link_status are checked by
``make board-unit-<unit>``, which runs ``tests/unit/board_run.sh <unit>``
alone, without its planted copy. It covers what the board bench table
above lists, in 8 to 23 s. ``make board-units`` and ``make test`` are
unchanged.

Rows 16 and 17 are checked by the unit test of ethernet_fifo,
``tests/unit/ethernet_fifo/run.sh`` (``make smoke-ethernet_fifo``, part of
``make smoke``). It builds the FIFO with 16 and with 4 words and runs each
build with random valid and ready on these clock pairs:

==========  =========  ======  ======================================
Write (ps)  Read (ps)  Words   Pair
==========  =========  ======  ======================================
8,000       7,996      16, 4   rx_clk to tx_clk, read side drifting
8,000       8,004      16      write side drifting
8,000       10,668     16      tx_clk to dp_clk
10,668      8,000      16      dp_clk to tx_clk
4,000       13,332     16, 4   fast writer, slow reader
13,332      4,000      16, 4   slow writer, fast reader
==========  =========  ======  ======================================

Each written word is a bijection of its sequence number, so every word in a
run is unique and a lost, repeated or reordered word is named. A run has
seven groups of checks, and a group passes when none of its checks failed:

====================  ==========================================================
Group                 Passes when
====================  ==========================================================
order and data        every word read is the next word written, with none lost
                      and none read twice, in plain traffic at six fixed and 20
                      random rate pairs, three times over
occupancy             at most 2^DEPTH_LOG2 words are held at any write, and
                      exactly that many once the reader has stopped for
                      2^(DEPTH_LOG2 + 1) + 20 cycles of the slower clock
registered wr_ready   wr_ready changes only at a wr_clk edge or with wr_reset
stalled read held     rd_valid stays high and rd_data keeps its value while
                      rd_ready is low, outside resets
write reset alone     the reset rules below hold for 12 write resets
read reset alone      the same for 12 read resets
both resets           the same for 12 pairs of resets, released in either order
====================  ==========================================================

Each reset comes in mid-traffic, with the FIFO full, part full or flowing, at
a random instant, lasts 3 to 25 cycles of the slower clock and is released
just after an edge of its own clock, as reset_sync does. The side that was
reset offers a transfer in the first cycle after its reset ends. The rules
are these:

- No transfer is taken on a side while its own reset is asserted.
- The other side sees the reset through a two-flop synchronizer. Its port may
  take transfers at the first three edges of its clock after the reset
  rises, and none after that until the reset ends.
- A word that was held when a reset rose, or that was taken while a reset
  was asserted, may be lost. It must not be read once the read side has
  seen the reset.
- Every word taken after the reset arrives once and in order. After the
  reset the writer sends a burst, a lone word or a trickle at 10 %, then
  random traffic, and then it stops and the reader must empty the FIFO.

The lone word matters because a write count that is wrong only between the
first and the second write after a reset shows only when the reader gets
ahead of the second write. A run also fails when no word is taken after a
reset, when its result line is missing, or when a build fails.

The last run passed 63 of 63 checks in 12 to 20 s, depending on the load. Planted copies given to
``run.sh`` as its argument each failed: the hand-made value change above (40
failed), a combinational term in wr_ready (9), rd_valid without the other
side's reset (6), no flush of the write side on a read reset (23) and a
ready that ignores the write in progress (53). Note that the write port
takes up to three words after a read reset rises, which the flush then
drops. The bench allows this under the second rule and counts the words (3
to 25 per run).

The full ``make mutants`` run on the files of this page's commit caught 17 of 17 drawn
rows in 10 min 46 s. Rows 5, 14 and 16 are equivalent and row 6 is retired,
so they are not run. The timing smoke test, which four rows use, takes 75 to
190 s a row, and rows 17 to 21 took 1 min 47 s together.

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
                                             phy_reset_n is low and for 2 us after, and while
                                             the bench stops it, which gives up the frame on
                                             the wire. On transmit
                                             it samples a quarter TXC period after each edge and
                                             checks preamble, SFD, TX_ER and FCS.
timing endpoint        timing_endpoint.sv    tim_clk 125 MHz, +21 ppm, +/-4 ppm wander. PPS as
                                             in the specification's slot timing, driven on the
                                             falling edge of tim_clk. Keeps its own time
                                             through a clock stop. Injects the faults listed
                                             below, and one extra well-formed pulse on the
                                             bench's request.
link receiver          link_receiver.sv      Samples each data pair half a bit after every edge
                                             of the forwarded clock, finds word alignment by
                                             hunting for the sync pair in both possible phases,
                                             then reads header, payload and CRC. An abort word
                                             in the payload ends the frame, and so do eight
                                             missing clock periods.
device status          device_status.sv      The assumed status format of the specification's
                                             link status: idle high, start bit, 16 bits LSB
                                             first, stop bit, 1 us per bit. Sends single words
                                             or one word every 100 us, can stop with the line
                                             high or low, and can run its bit clock fast or slow.
boot flash             spi_flash.sv          The assumed SPI NOR part: commands 0x03, 0x0B,
                                             0x02, 0xD8, 0x05 and 0x06, page program wrapping
                                             in its page, busy times as parameters (20 us and
                                             200 us in the benches), flash_miso 17 ns after each
                                             falling clock edge. Flags as protocol errors any
                                             command but 0x05 while busy, a program or erase
                                             without write enable, a short deselect, a clock
                                             too fast and unknown commands. Counts cut
                                             commands and erases and programs per region.
PHY management         mdio_phy.sv           Clause 22 frames at PHY address 1, its own 32
                                             registers (2 and 3 read-only), read data 250 ns
                                             after MDC rises, a released line seen high 150 ns
                                             late, an interrupt cleared by reading register
                                             19. Checks the MDC period (400 ns), high and low
                                             times (160 ns) and MDIO setup and hold (10 ns).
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
USRMCLK     Hands USRMCLKI and USRMCLKTS to the bench's usrmclk_pin instance,
            since MCLK is no port of the top level. The flash model takes its
            clock from there.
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
                                                          first slot, word 100), CUTOFF expected to
                                                          keep 3 after the tx reset, dp and sel
                                                          each expected to reset alone, the lock
                                                          expected a PPS later and both status
                                                          probes expected counted, must fail
``run.sh long``             1 ms, 25 slots      long      20 consecutive slots at 48 candidates on
                                                          both carriers, written by
                                                          ``model/cases.py --long 20`` into
                                                          ``build/top/long/``
``run.sh load``             1 ms, 25 slots      load      16 consecutive slots with a noise load
                                                          and unequal carriers, below, written by
                                                          ``model/cases.py --load`` into
                                                          ``build/top/load/``
``run.sh load --bad``       as load             load      one link 1 word of the first 48 + 0
                                                          slot and K of a problem of the empty
                                                          slot flipped, must fail
``run.sh latency``          1 ms, 25 slots      latency   a lone slot and the model's five worst
                                                          pairs with their mirrors, each second
                                                          slot right behind the first, with a
                                                          noise load and without, below, written
                                                          by ``model/cases.py --latency`` into
                                                          ``build/top/latency/``
``run.sh latency --bad``    as latency          latency   every slot held to the model's figure
                                                          for the slot alone, loaded case only,
                                                          must fail
``run.sh reference``        100 us, 7 slots     short     loss and return of the reference, every
                                                          PPS fault and one link reset during a
                                                          fault, below
``run.sh reference --bad``  as reference        short     one expected weight word flipped and
                                                          flags 5 expected after the link resets
                                                          in a fault, must fail
``run.sh pair``             100 us, 7 slots     short     link resets aimed at flywheel boundaries
                                                          without PPS, below
``run.sh pair --bad``       as pair             short     the second copy expected with the
                                                          reset's slot, a cut copy expected whole
                                                          and one fallback weight bit flipped,
                                                          must fail
``run.sh settings``         100 us, 7 slots     settings  codebook, floor and noise written during
                                                          traffic, a forced fallback with two
                                                          fallback beams and a full group FIFO,
                                                          and beside it the settings_resets
                                                          scenario, below
``run.sh settings --bad``   as settings         settings  planted expectations and inputs of
                                                          both settings sections, must fail
``run.sh resets``           100 us, 7 slots     resets    every domain reset alone in mid-traffic,
                                                          the loss of rx_clk and a link reset
                                                          during a reference fault, and beside it
                                                          the reset_windows scenario, below
``run.sh resets --bad``     as resets           resets    the planted expectations of both
                                                          sections, must fail
``run.sh board``            100 us, 7 slots     board     the board units, below
``run.sh board --bad``      as board            resets    the fallback erase expected taken, the
                                                          fault flag expected on link 0 and one
                                                          link word flipped, must fail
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
#. A short reset of tim, tx, dp and sel, each alone, ahead of the first
   PPS. CONTROL bit 3 resets tim. CUTOFF is written to 3, and the tx reset
   is forced for 1 us (see Domain resets). A frame of 27 register reads
   waits in the PHY and starts on the first rx_clk edge after the rx reset
   that the PHY's restart brings, and every register must read its reset
   value. dp and sel are then forced into reset for 1 us each, and each
   force must reset both of them, because they form one reset group. Every
   other reset must reach its own domain and no other, apart from the rx
   reset that follows tx. The last of them ends more than a slot before the
   first PPS (108.6 us in the last run), so the image must still lock on
   the second PPS, as it does without them.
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
   frames.
#. Link 0 and then link 1 reset alone between frames, each by its PLL's
   lock, with a status word that starts in the first sclk cycle after the
   link's reset ends (see Domain resets).
#. The bench dumps the event counters into the log.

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
                                                 (sequence number), one per slot. Flags 3 to 6
                                                 follow the status words that the bench sent
                                                 (fault of the last valid word, loss 350 us
                                                 after it), either value within 100 us of a
                                                 change
link frames                                      CRC good. A slot frame has flags 0, length
                                                 7,168 and every word equal to the case. A
                                                 fallback frame has length 32, flags fallback
                                                 and cancel and the weights of the fallback
                                                 beam in force (zero unless the settings run
                                                 wrote one)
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
link 1 reset in a fault    the next pulse is not sent, and 40 us after the fault,
                           30 % into a slot and between fallback frames, link 1's
                           PLL LOCK is forced low for 10 us
link 0 reset in a frame    the next pulse is not sent, and 40 us after the fault
                           link 0's PLL LOCK is forced low for 10 us as soon as its
                           receiver is in a fallback frame's payload
=========================  =========================================================

The two link resets come while the links repeat the marked fallback frame
of the fault. The fault's own checks apply, and the reset link must reset
once and the other link not at all, STATUS must show the reference bad and
fallback active while the link is in reset, and each link must send the
fallback frame twice back to back with the reference flag (flags 7), the
other link before the reset link leaves reset and the reset link after it.
A fallback frame in flight at the reset must end aborted on both links. The
frames from the lock drop to 5 us after the reset link leaves reset are left
out of the check that both links carry the same frames. The bad input
plants one fault for each of these checks: fallback inactive in the reset,
the other link reset as well, the frame in flight whole, flags 5, and the
other link marked only after the reset link leaves reset.

A late pulse is flagged as missing at its window's end and then arrives well
formed, with the seconds that the image counted through the fault. It comes
less than a slot after the fault, so it is no recovery candidate, and the
image recovers on the next on-time pulse. The bench expects no later fault
for any of the faults above.

Fallback pair at a boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair run sends no PPS, so the sequencer stays in fallback and every
flywheel boundary, 12,500 tx_clk cycles apart from the tx reset, puts one
marked fallback frame on both links. The bench takes each boundary from the
sequencer's slot_tick, and the frame's sync follows it by 0.293 us. A
CONTROL write of bit 2 resets both links, and each sends its two abort words
and then the fallback pair, sequence 1 and 2. A first reset in mid-slot
gives the latency from the write's first preamble nibble to the first copy's
sync (1.22 us), and must show the pair whole with slot 1. Boundary 2's
frame, sequence 3, gives the delay above. Three more writes are then aimed,
each at its own boundary, so that the first copy's sync comes a given number
of link words from the sync that the boundary's own frame would have had.
Fallback beams 0 and 1 are written in the two slots before boundary 3, so
that the first pair aimed there carries beam 0 in its first copy and beam 1
in its second.

========  ==============  =================================================
Boundary  First copy      Expected on both links
========  ==============  =================================================
3         -32 words       The boundary's command reaches the framer in the
          (+0.037 us)     first copy's payload and waits for its last
                          payload word. Both copies whole, one idle word
                          apart: slot 2, sequence 1, beam 0, then slot 3,
                          sequence 2, beam 1. No other frame.
4         -62 words       The command comes in the second copy's payload.
          (-0.203 us)     The first copy whole, the second cut by two
                          abort words, and the boundary's frame (slot 4,
                          sequence 3) one idle word later, whole.
5         +1 word         The link reset comes 0.11 us after the boundary,
          (+0.301 us)     while the boundary's command waits for its table
                          copy. The pair goes out whole with slot 5, and the
                          next frame is boundary 6's.
========  ==============  =================================================

The times in parentheses are the offsets of the first copy's sync from the
boundary, and each must be within 50 ns of its aim. Note that the first copy
of the first case starts after the boundary. The command reaches the framer
0.214 us after the boundary, and the framer's state machine is at the first
copy's last payload word 0.24 us after the receiver sees that copy's sync,
so the window for that case runs from -0.03 to +0.09 us. Earlier, the
command meets the second copy (at -0.1 us it cut the second copy where its
payload starts), and later, the abort is decided after the boundary and
waits for the table copy, as in the third case. Every window must also show
one reset of each link, the reset's two abort words and one more for each
cut frame between frames, no single abort word, flags 7, length 32 and a
good CRC for every whole frame. The link frames and both links rows of the
checks above apply to the whole run.

With the RTL of 1f26edf the run passed 188 checks, with 605 us simulated in
86 to 90 s after a build of about 5 minutes. With the framer of 6038dab it
passed 178 and failed 6, because the boundary's command cut the first copy
of the first case in its payload. The bad input expects the second copy of
the first case with the reset's slot, the cut copy of the second case whole
and one bit of fallback beam 0 on link 1 off, and it failed 9 of 188.

Settings during traffic
~~~~~~~~~~~~~~~~~~~~~~~

The settings run plays the ``settings`` case, eleven slots three slots
apart (targets 10 to 40), whose frames and expected results the model
writes with the settings in force for each slot (see
``tests/cases/README.md``). Its steps are in ``tests/top/settings.svh``.
After the configuration frames and the lock, the bench sends the case's
frames in order. A register frame is sent only after the previous one has
been answered, and a request frame at once, so the codebook download is
interleaved with slot 13's requests and the noise frame sits between slot
28's carriers. The first request of a slot waits for its pace as in the
short run, except slot 40's, below.

The lanes sample the settings and any pending commit when they accept a
slot, and nothing at the ports shows when that happens. A register frame
that directly follows a slot's last request is therefore held back until
the bench sees the acceptance inside the image (mimo_top's slot_accepted,
which lane control raises when it starts the slot, after any codebook copy),
within two slots, and that wait is itself a check. The copy frame instead
goes out as soon as lane control enters its copy for slot 16.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Step
     - Injection
     - Passes when
   * - codebook commit
     - a second codebook between slot 13's requests, the commit after them
       and a staging write while it is pending
     - the write is refused (status 1), CODEBOOK_COMMIT reads 1, slot 13
       computes with the old codebook and every later slot with the new one
   * - writes during the copy
     - the copy frame (a staging write, a read of CODEBOOK_COMMIT, a
       GROWTH_FLOOR write of 0xC000 and its read) as soon as lane control
       enters its copy for slot 16
     - the bridge executes the staging write inside the copy window that the
       bench records from lane control, the write is refused, the commit
       reads 1, the floor is taken, and slot 16 keeps the old floor while
       slot 19 uses 0xC000
   * - noise after acceptance
     - NOISE0 = 2,048 and NOISE1 = 3,072 in one frame after the lanes have
       accepted slot 22
     - slot 22 equals the model without a load and slot 25 the model with
       the new pair
   * - noise before the close
     - the noise frame between slot 28's carrier 0 and carrier 1 requests,
       answered before carrier 1's last-frame flag is sent
     - slot 28 uses 4,096 and 1,024 (the second of two NOISE0 writes in the
       frame) and both registers read back
   * - fallback beam
     - 32 FALLBACK0 and FALLBACK1 writes, two of them with a half of
       -32,768, and their reads, 30 % into a slot after slot 31's requests
     - every read returns the written value with -32,768 saturated to
       -32,767, and no slot boundary falls between the frame's start and
       its response
   * - forced fallback
     - CONTROL = 0x100 10 us into slot 31's payload on both links
     - slot 31's frame ends aborted on both links, each link then sends the
       fallback frame twice back to back with flags 0x0005 (fallback and
       cancel, no reference fault), CONTROL reads 0x100 and STATUS has bits
       4 and 5 set
   * - a slot finished in fallback
     - slot 34's requests at its pace, and a second beam written 30 % into
       the next slot
     - slot 34's decisions frame has flag bit 1 set, its weights are never
       sent, and the fallback frames after the next boundary carry the
       second beam
   * - release
     - CONTROL = 0 30 % into the slot after slot 34's decisions frame
     - each link sends exactly one fallback frame within 5 us of every
       boundary from the entry up to the first boundary after the release,
       none after it and no slot frame between, STATUS bit 5 reads 0,
       0x001B grows by one and slot 37 is sent whole
   * - counters
     - none
     - 0x001C grows by one, for slot 34. The cut slot 31 stays counted in
       0x0018, where its frame command counted it, because every finished
       slot is counted once in 0x0018 or 0x001C (interface.rst)
   * - group FIFO
     - slot 40, 12 candidates on each carrier with eight members in every
       problem, its requests sent at once after slot 37's acceptance
     - lane 0's FIFO reaches 60 to 64 of its 64 words with its room flag
       low, the selector is seen offering lane 0 a word that the room flag
       holds back and lane 2 gets no word in those cycles, the words taken
       at the selector for lane 0 equal those written into the FIFO, those
       read from it and those the solver took, and slot 40 equals the model
       on both links
   * - table across a boundary
     - after the counters, CONTROL = 0x100 again, one beam written 24 us
       ahead of a boundary and a second frame aimed so that its first
       FALLBACK write comes 40 tx_clk cycles before the next one
     - the second frame's FALLBACK writes run from before the boundary to
       after it, and both links carry its table, whole, in the fallback
       frame of that boundary
   * - table writes around a boundary
     - twelve frames, one per boundary, whose first FALLBACK write is aimed
       at -12, -6, -2, -1, 0, 1, 2, 4, 8, 19, 24 and 60 cycles from it
     - at each boundary both links carry the same whole table, the one that
       the copy rule below gives for the cycle measured
   * - tx reset in a copy
     - tx_sync's input forced for 1 us from the cycle after a boundary, and
       again from ten cycles after one
     - the first fallback frames after the reset carry the cleared table on
       both links, and a beam written after the reset (with CONTROL = 0x100
       again) goes out at the next boundary on both
   * - tx reset in a FALLBACK frame
     - the same reset after the twelfth FALLBACK write of a frame, which is
       never answered
     - as above, and none of the cut frame's words reaches a link

Fallback frames are compared word for word in every run, against the table
that the link sequencer copied last before the frame's sync word, or zero
when none was written. The bench reads the end of each copy from the
sequencer (table_pending falls) and the execute step of each FALLBACK write
from the bridge. A table counts from the first copy that ends after its
frame's first FALLBACK write, because the copy that follows a boundary
waits for a frame that has begun writing the table, and such a frame waits
for a copy that has begun. The traffic steps write their tables away from a
boundary, where the rule agrees with the response time.

In the table steps each frame is sent early by the latency that the frame
before it took from the send to its first FALLBACK write, and the cycle it
reached is measured. A missed aim is kept and checked at the cycle reached.
Every boundary's fallback frame on each link must match one written table in
all 32 words, the same one on both links, and the one given by the rule.

A group FIFO fills only when two groups of its lane wait for the solver at
once, because the room flag drops at 60 words and a group has at most 45.
In slot 40 every problem has eight members, so each group is 45 words. A
solve then takes 3,985 dp_clk cycles in the solver's smoke test and 4,025
in its unit testbench (42.5 to 42.9 us), while the rebuild,
correlation and selection of the lane's next problem but one take about 25
us once the solve has copied its channels. So the group of the next problem
waits whole in the FIFO and the one after it fills the FIFO until the room
flag holds the selector, and with it lane 2. The fill comes from this
traffic alone, with no force. Slot 40 needs most of its four slots of lead,
so its requests leave right after slot 37's acceptance and the noise is
cleared after slot 37.

The top level cannot place a finished slot or a recovery tick on a chosen
cycle, so the timing smoke test's sweep group does that with the sequencer
alone (``tests/unit/timing_smoke/README.md``). It runs a finished slot
whose valid rises 3 cycles before to 3 cycles after a slot boundary, and
after the start of a copy that table_settled held past the boundary, which
must still go out on both links with no command while a copy is owed. It
also runs a recovery tick 1 to 25 cycles after a flywheel boundary, after
which the sequencer must issue no fallback or abort command.

The table steps and the sweeps were first run on the RTL of e9cd495, before
the table change, with this bench:

===============================  ==================  ==========
Run                              Result              Wall time
===============================  ==================  ==========
``run.sh settings``              896 passed,         10.4 min
                                 21 failed
``run.sh settings --bad``        863 passed,         9.8 min
                                 54 failed
timing_smoke                     51 passed,          not timed
                                 2 failed
timing_smoke ``--bad``           3 of 3 groups       not timed
                                 caught
===============================  ==================  ==========

The 21 failures are the frame across the boundary and the six frames whose
first FALLBACK write came 12, 6, 2 and 1 cycles before the boundary, at it
and 1 cycle after it. At those boundaries both links carried the table
before, whole, because the sequencer of e9cd495 copies the bridge's applied
table in the cycle after the boundary, and a frame applies its table only at
its end. Each gives one step check and one frame check per link. The writes
from 2 cycles after the boundary on, which came after that copy, and the
three tx resets passed. The bad input expects the table before the one that
the rule gives at every step, and fails each step whose table the RTL did
not already carry late, 13 in all. In the timing smoke test the recovery
ticks 1 and 2 cycles after a flywheel boundary failed with one fallback
command each in normal mode. The aims at 4, 8 and 19 cycles reached 5, 6 and
20.

With the table change (the bridge's table in LUT RAM, the copy word by word,
the hold of a frame that writes FALLBACK and the clear of the owed fallback
frame at recovery) the settings run passed 917 of 917 checks in 9.9 min, and
the timing smoke test 53 of 53, its sweep group 33 of 33 (40 of 40 with
the delayed copy cases, which need the new table_settled port). The settings
run with the bad input failed every one of the 20 table checks. A copy that
met no frame ended 0.160 us after its boundary. The frame across the boundary
and those whose first FALLBACK write came 12 cycles before to 6 cycles after
it started before the copy did, so the copy waited for them and ended 0.87
to 1.24 us after the boundary with their table on both links. The frames aimed
at 19, 24 and 60 cycles were held until the copy had ended, wrote their
first word 27, 27 and 50 cycles after the boundary and went out from the
next one. The tx resets in the cycle after a boundary and ten cycles after
one both came while table_pending was set, and every table check after the
three resets passed.

Settings across lane resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``run.sh settings`` plays the settings case a second time, from the same
binary and side by side with the settings run, as the ``settings_resets``
scenario. It has no forced fallback, so slots 31 and 34 are whole, and it
places two settings cases that the settings run does not reach: a lane
reset during the codebook copy and a noise write while a closed slot waits
for the lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Step
     - Injection
     - Passes when
   * - lane reset in the copy
     - dp_sync's input forced for 1 us 5 us after lane control enters its
       codebook copy for slot 16, and the copy frame sent after the reset
     - 0x001D grows by one (slot 16 at the lanes' port), the copy stops
       short of its 2,048 words, STATUS bit 6 still reads 1, the copy frame
       is answered as during a copy (staging write refused, CODEBOOK_COMMIT
       reads 1), slot 16 has no decisions or slot frame, and at slot 19's
       acceptance the copy runs again from word 0 for all 2,048 words and
       slot 19 equals the model with the new codebook and the 0xC000 floor
   * - noise write while a slot waits
     - slot 22's requests at once after slot 19's acceptance and slot 25's
       1 us after slot 22's, so that slots 19 and 22 hold both link weight
       buffers, then the frame of NOISE0 = 2,048 and NOISE1 = 3,072 once slot
       25's close word waits at the lanes' port
     - the noise writes execute while slot 25 waits and before it is
       accepted, slot 22 equals the model without a load and slot 25 the
       model with the new pair
   * - counters
     - none
     - 0x0017 and 0x0018 read 10, 0x001C 0 and 0x001D 1

The bad input expects slot 16 whole and not counted, and slot 25 with slot
22's results, and must fail on each.

Domain resets
~~~~~~~~~~~~~

The resets run plays the ``resets`` case, 36 slots of the short cell three
slots apart (targets 10 to 115), and resets one domain at a time while
traffic runs. Each step checks what the specification's table of resets of
one domain says for the slot in flight, and the slots before and after are
compared word for word as in the short run. A slot whose time passes during
a recovery is not sent, and the bench notes it and expects nothing of it.

Where the top level has a way to reset one domain alone, the bench uses
it: CONTROL bits 0, 1, 2 and 3 for rx, the lanes, both links and tim, a
stopped rgmii_rxc for rx, and a link PLL's LOCK forced low for one link,
which is the image's own cause of that reset. tx_reset comes only from the
board reset and the core PLL lock, which reset every domain, so the bench
forces the async_reset input of tx_sync in clock_reset high for 1 us, and
the reset is still released through the synchronizer on tx_clk. The image
cannot reach that state in operation, and a miss there shows what a
crossing does when only one of its sides is reset. dp and sel form one
reset group, in which a request from either side resets both. The bench
makes the request of one side alone by forcing dp_sync's or sel_sync's
input in the same way, and checks that both domains reset.

After each reset the bench makes one access in the first cycle of the
domain's clock after its reset ends, where the domain has an input that
the bench can place to the cycle:

=============  ===============================================================
Domain         Access in the first cycle after the reset
=============  ===============================================================
rx             a register read whose first preamble nibble is sampled on the
               first rx_clk edge after rx_reset falls, which must be answered
tx             the same read, after the rx reset that the PHY's restart
               brings, of 27 registers that must all hold their reset values
sclk           a status word whose start bit is sampled on the first sclk edge
               after the link's reset falls. The receiver first waits for 20
               idle bit times, so the word must be neither counted nor taken
               and raise no framing error, and the next word, 22 bit times
               later, must be taken.
tim            a well-formed PPS whose pps_high is sampled on the first
               tim_clk edge after tim_reset falls, carrying the seconds that
               the image has counted. It would be accepted if it were a
               recovery candidate, and it is not one, because it comes less
               than a slot after the reset.
dp             the next slot's close word, which waits at the lanes' port
               from the reset's end (64 ns after it in the last run) and must
               be taken when the guard time ends
sel            none at the ports. dp is reset with it, and the slot after
               it shows the outcome.
=============  ===============================================================

The steps, with the target slots of the last run:

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Reset
     - Injection
     - Passes when
   * - lanes (bit 1, dp and sel)
     - 40 us after the lanes accepted slot 13, while it computes. Slot 16's
       requests follow at once, so it closes during the guard time.
     - slot 13 has no decisions frame and no slot frame, dp_reset pulses
       once, 0x001D grows by exactly one, the first link buffer write comes
       more than 20,000 dp_clk cycles (213 us) after dp_reset falls, and
       slots 16 and 19 are whole and equal to the model
   * - links (bit 2, both sclk domains)
     - 10 us into slot 22's payload on both links
     - each link resets once, slot 22's frame ends aborted on both links,
       each link then shows one more abort word between frames and no single
       abort, the next frame on each link is the marked fallback frame
       (flags fallback and cancel) whole with a good CRC, slot 22 is not sent
       again, and slot 25 is whole and equal to the model
   * - slot timing (bit 3, tim)
     - between frames, after slot 25
     - as for a reference fault: the marked fallback on both links within
       10 us of tim_reset rising, sent twice, no slot frame after it, and
       recovery on a good PPS within 3 slots, with TIME in step and no
       fallback frame two slots later. Slots 34 and 37, sent after the
       recovery, are whole and equal to the model.
   * - link 0 alone, then link 1 alone (the PLL's LOCK forced low for 10 us)
     - 10 us into the payload of slot 37, and later of slot 43, on both
       links
     - the link resets once and the other not at all, the slot's frame ends
       aborted on both links, each link then sends the marked fallback frame
       twice (flags fallback and cancel), the other link's first one before
       the reset link leaves reset, neither link carries the slot whole,
       fallback ends within a slot and 2 us of the link leaving reset, and
       the status word of the first sclk cycle is ignored (0x001E or 0x001F
       counts exactly one more word, the same errors, and holds the word
       after it)
   * - dp alone (forced)
     - Slot 52's requests follow slot 49's at once. Slot 55's requests are
       sent 1 us after the lanes took slot 52, and its close word waits at
       the lanes' port because slots 49 and 52 hold both link weight
       buffers. dp is forced as soon as the close word is there, slot 58's
       requests are sent while it is held, and it is released 10 us after
       their last byte.
     - dp and sel reset once each, 0x001D read right after the reset has
       grown by exactly three (slots 49 and 52 in the lanes, slot 55 at the
       port), slots 49, 52 and 55 have no decisions frame and no slot frame,
       slot 58 is accepted between 20,000 dp_clk cycles and 3 us more after
       dp_reset falls, its first link buffer write comes after the guard
       time, slots 58 and 61 are whole, and 0x001D grows by nothing more up
       to the tx reset
   * - rx, by a loss of rx_clk
     - rgmii_rxc held low for 20 us, 3 us into the second request frame of
       slot 67 while the lanes compute slot 64. The PHY gives up the frame
       and drops the frames behind it, as a link going down does.
     - rx_reset rises within 1.5 us of the stop (the monitor's 1 us) and
       falls 16.0 to 17.5 us after rgmii_rxc returns (256 good toggles of
       rx_clk divided by 8), the read of the first cycle is answered, slot
       64 is whole, slot 67, sent again whole after the return, is whole,
       and the bad FCS, dropped, header, late, no-buffer and out-of-order
       counts do not change
   * - tim in a payload (bit 3)
     - 10 us into slot 70's payload on both links
     - as for a reference fault with the slot frame aborted, and the PPS of
       the first cycle is not taken: recovery comes on the next PPS
   * - links during a reference fault (bit 2)
     - the endpoint leaves out a PPS, and 30 us after the next boundary,
       between two fallback frames, both links are reset
     - before the reset both links carry the marked fallback with the
       reference flag (flags 7). Each link resets once, shows both abort
       words between frames and no aborted frame, and sends the marked
       fallback frame twice, again with flags 7. STATUS shows fallback and
       no reference, recovery comes within 3 slots of the next good PPS with
       TIME in step, 0x001B grows by one for the fault and the link reset
       together, and slot 97 is whole.
   * - tx alone (forced)
     - while slot 103's decisions frame is on RGMII and its slot frame on
       the links, after CUTOFF = 3 and a fallback beam were written
     - one image frame is cut and ends with a bad FCS, phy_reset_n is low
       for PHY_RESET_CYCLES after tx_reset falls, every register of the
       first read holds its reset value (CONTROL, GROWTH_FLOOR, CUTOFF 2,
       NOISE0 and NOISE1, CODEBOOK_COMMIT, MAC_HIGH and MAC_LOW, counters
       0x0011 to 0x001B, 0x001E and 0x001F, TIME seconds, and the first and
       last word of each fallback table), both links send the marked
       fallback frame twice with the reference flag and zero weights, slot
       103 shows no decisions frame and no slot frame, the image locks again,
       slot 118 is whole, its decisions frame has sequence number 0, and
       lane control holds both link weight buffers free once it has gone
       out (read inside the image)
   * - tx in the decision records (forced)
     - in the dp_clk cycle in which lane control's merge takes the fifth
       word of a decision record of slot 121, after CUTOFF = 3
     - the record's last word is taken after the tx reset ends, so the
       merge held the cut record across the reset. The checks of tx alone
       on the first read and the fallback frames pass, slot 121 shows no
       decisions frame and no slot frame, the image locks again, slot 139
       is whole and its decisions frame, the first after the reset, equals
       the model. Read then, 0x0017 and 0x0018 hold one each (slot 139),
       0x001C at most one and 0x001D at most what 0x001C holds, because the
       cut slot is counted nowhere, or in 0x001C and again in 0x001D when
       its cut decisions area is evicted.
   * - sel alone (forced)
     - Slot 145's requests follow slot 142's at once, and sel is forced 2
       us after the lanes took slot 145, while both slots compute.
     - sel and dp reset once each, 0x001D grows by exactly two, slots 142
       and 145 have no decisions frame and no slot frame, slot 148 is whole,
       and lane control then holds both link weight buffers free
   * - rx (bit 0)
     - in the short run
     - as described there

The recoveries make slots 28, 31, 40, 46, 73 to 94, 100, 106 to 115 and
124 to 136 late, and the bench does not send them. Slots 151 to 199 are
spare, for the bad input's run, whose waits for slots that never come use up more of the
case. After a reset of one link alone, each
link sends its fallback frames on its own time, and the other link sends
one more when a slot boundary passes before the reset link is served. The
check that both links carry the same frames therefore leaves out the frames
that start between the lock drop and the return to weights, and after
every link reset it compares the sequence numbers by the difference of the
first frame, since the reset link restarts its count. The checks of the
short run that do not depend on the slot in flight (responses, decisions,
both links in step, latency of the whole slots) apply as well. Counters
are checked twice. After slot 37: no bad FCS, header, late, no-buffer or
out-of-order request, one slot decided for each slot that is not lost,
and exactly one slot lost to a lane reset (slot 13). At the end, for the
slots after the last tx reset, which clears them: the same, without the
lost slots.

The bad input plants these, and each one must fail: slot 13 expected
whole and not counted in 0x001D, two abort words between frames after the
link reset, each status probe word expected counted, slot 49 expected
whole, sel expected to stay out of the forced dp reset and 0x001D to grow
by two there and up to the tx reset, slot 64 expected lost, recovery
expected on the PPS of the first cycle after the tim reset, flags 5
expected after the link reset during the fault, CUTOFF expected to keep 3
after each tx reset, slot 139's decisions with one more member in problem
0 and slot 121 expected decided, and at the sel reset slot 142 expected
whole, dp expected to stay out of reset, 0x001D expected to grow by one
and a link weight buffer expected still held.

Lost slots
~~~~~~~~~~

A lane reset loses every slot that the lanes have accepted and not yet
reported done, and a closed slot whose close word waits at the lanes'
port. 0x001D counts each of them once, so the bench reads 0x001D before and
right after every lane reset and expects it to grow by exactly that
number. The bench places each reset where the number is known. A slot is in
the lanes from its acceptance (mimo_top's slot_accepted) until its done,
which follows its 28th record and so comes close to the start of its
decisions frame. The bench checks that no decisions frame of those slots
has arrived at the reset, and at the dp reset that no image frame is on
RGMII. A short-cell slot's done comes about 145 us after its acceptance
(its last weight word about 200 us after its last request byte, less a
57 us frame), and each reset comes well before. A slot waits at the port
when lane control's closed_valid is high and the lanes have not accepted
it. The CONTROL lane reset thus loses one slot, the dp reset two in the
lanes and one at the port, and the sel reset two in the lanes. Two is the
most that the lanes hold, because each slot there keeps a link weight
buffer. The resets run places none of the interface page's exceptions:
no slot is accepted within a few cycles of a lane reset, and none has its
28 records in before one. The next section places them.

A tx reset cuts the decision FIFO but not lane control's merge. The bench
follows the lanes' decision handshakes and forces tx_sync's input in the
dp_clk cycle in which the merge takes the fifth word of a record, so the
merge holds the other twelve words until the FIFO takes words again. The
decision builder must drop them and take the next record whole, which the
next slot's decisions frame shows.

Resets in the crossing windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``run.sh resets`` plays the resets case a second time, from the same binary
and side by side with the resets run, as the ``reset_windows`` scenario
(``tests/top/reset_windows.svh``). Its steps put a reset into the short
windows where the interface page's counting rules have their exceptions, and
the specification's two orders at a lane reset. Each step reads 0x0017,
0x0018, 0x001C and 0x001D in one register frame before and after it, and
starts only once the slots before it have gone out, so the growth of a
counter belongs to the step. The lane resets are forced at dp_sync's input,
because the windows are shorter than the time a register frame takes to act,
and each resets dp and sel as one group. Targets below are those of the last
run.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Step
     - Injection
     - Passes when
   * - rx reset with a closed slot waiting
     - Slots 16 and 19 back to back, slot 22's requests 1 us after the lanes
       took slot 19, and CONTROL bit 0 written as soon as slot 22's close
       word is at the lanes' port
     - at the rx reset both slots hold a link weight buffer and slot 22's
       close word waits, which it then no longer does. Slot 22 is never
       taken and has no decisions or slot frame, slots 16, 19 and 25 are
       whole, and the four counters grow by 3, 3, 0 and 0, so slot 22 is
       counted nowhere (the third exception)
   * - lane reset after the records
     - 0.5 us after the decision builder's slot_computed for slot 28 (its
       28th record is in and 0x0017 counted), before its done
     - the done never reaches the link sequencer, slot 28's decisions frame
       goes out equal to the model, it has no slot frame, slot 31 is whole,
       and the counters grow by 2, 1, 0 and 1
   * - lane reset at an acceptance
     - one slot for each offset from lane control's take of the close word:
       half a dp_clk cycle before the take edge, and 1 ns after the edge
       0, 1, 2, 3, 5, 10 and 40 dp_clk cycles after it
     - the slot is lost, with no decisions or slot frame, and 0x001D grows by
       0 to 2 for a reset less than 80 ns from the take edge and by exactly 1
       further out (the first exception). The bench records which side
       counted the slot: the close crossing's dropped pulse on rx_clk or the
       lanes' mask on tx_clk.
   * - tx reset in the records, three slots on
     - tx_sync's input forced for 1 us in the dp_clk cycle in which lane
       control's merge takes the fifth word of a record of slot 61, after
       CUTOFF = 3. After the relock two slots go back to back and a third at
       its pace.
     - the checks of the tx reset alone on the first read and the fallback
       frames pass, and after the three slots 0x0017 reads 3, the cut slot
       is counted at most once in 0x0018 beyond the three or in 0x001C, and
       0x001D holds at most that count (the second exception). The slots
       back to back collect in both decisions areas at once, so the cut
       slot's area can be evicted within the step.

The bad input plants these, and each must fail: the waiting slot expected
counted in 0x001D, slot 28 expected lost whole, the reset 40 cycles after an
acceptance expected to count its slot twice, and the cut slot expected in
0x0017.

The specification's other order at a lane reset, a done that reaches the
link sequencer before its slot's last record has passed the decision FIFO,
has no step, because we found no traffic that makes it. The decision builder
takes a word in every cycle of HEAD and BODY and holds the FIFO only in
RESOLVE, when a record of a third slot finds both decisions areas taken. One
area must then hold a finished slot whose decisions frame has not yet gone
out, and the MAC sends decisions frames ahead of register responses, so that
frame waits for one response at most (12 us for 180 operations). The third
slot enters the lanes only after the finished slot's link weight buffer has
come back, which follows its 57 us link frame, so its first record comes
far later. Outside that stall the builder drains the FIFO faster than the
lanes fill it, and a slot's done follows its 28th record by at least one
weight expansion (2.7 us).

Noise load and unbalanced slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load run plays a case that ``model/cases.py --load`` writes before each
run. Its configuration sets NOISE0 to 2,048 and NOISE1 to 3,072, so every
problem with at least one member is solved on the regularized path (4,903
dp_clk cycles at K = 8 in the solver's smoke test with +nostall and 4,943 in
its unit testbench, against 3,985 and 4,025 without a load, both rerun on
commit 64314e9). The two
values differ so that a problem solved with the other carrier's noise shows
in its weights. The 16 slots target slots 10 to 25, one per millisecond,
with these candidate counts on carriers 0 and 1:

=======  =======================================================
Slots    Candidates
=======  =======================================================
10, 11   48 + 48, 48 + 48
12 - 15  48 + 0, 48 + 48, 0 + 48, 48 + 48
16 - 19  48 + 8, 8 + 48, 48 + 48, 0 + 0
20 - 25  48 + 48, 48 + 8, 48 + 0, 48 + 48, 48 + 48, 8 + 48
=======  =======================================================

So the run holds the pairs that the review of the shared selector asks for
(doc/design_review.rst): 48 + 0 and 0 + 48 right after 48 + 48, 48 + 8
followed by 8 + 48 and by 48 + 0, and 48 + 48 back to back, with a slot
without candidates after a full one. A carrier without candidates sends one
request with count zero and the last-frame flag, as the request rules
require. The 8-candidate carriers use indices 2 to 4, 19, 20, 33, 46 and 47
of their drop, which gives request frames of three, two, one and two
candidates.

We chose the noise values from the model. At 48 candidates the members'
exponents run from 7 to 13, so their loads lie between 8 and 32,768 and
their energies (4 G_kk) 1.7 to 35.7 dB above the load, which is the range in
which regularization changes the weights without swamping them. The
8-candidate carriers also choose users down to exponent 2, and 102 of their
420 members reach the load limit of 2^18 - 1, so the held load of
arithmetic.rst is run as well. Before it writes the case, the generator
checks that every member of every solved problem gets a load of at least 1,
and that the load changes the weights of each of the 378 solved problems
against N = 0, so a solve on the unloaded path cannot pass the word
compare.

The bench locks two slots earlier than in the other runs and polls every
microsecond, so each slot's first request leaves on the slot boundary four
slots ahead of its target. The checks of the long run apply: every response,
every decisions frame and every weight word on both links, one whole frame
per slot, and the latency bound. The load run adds these:

=======================================  ======================================
Check                                    Passes when
=======================================  ======================================
noise load                               NOISE0 and NOISE1 read back nonzero and
                                         equal to the case after the traffic
pace                                     the first requests of consecutive
                                         slots leave one slot apart, within 2 us
acceptance                               the lanes take each slot (slot_accepted)
                                         at most one slot after its last
                                         request byte, one acceptance per slot
last weight words                        in slot order and at least one slot
                                         frame (7,176 words) apart
=======================================  ======================================

The interval between the last weight words of two slots has no bound of its
own. Requests take 0 to 361 us, so the interval follows the request lengths
and the two slots' latencies, and an empty slot's frame goes out right
behind the full slot before it. The slot rate is therefore judged by the
pace, the acceptances and the counters (no late, refused or out-of-order
request, 16 slots decided and 16 slot frames sent), and the intervals are
printed for reading.

With ``--bad`` the bench flips one expected link 1 word of the first slot
without carrier 1 candidates (slot 12) and K of problem 0 of the first slot
without any candidates (slot 19).

Worst pairs of slots
~~~~~~~~~~~~~~~~~~~~

The latency run sends what the schedule model (model/schedule.py) finds
worst: a slot whose requests follow the previous slot's on the wire, so that
the lanes take it while the first slot is still in correlation. The case
holds a lone 48 + 48 slot (target 10, which also takes the codebook copy)
and then the model's five worst ordered pairs, each followed by its mirror,
with the pairs three slots apart (targets 13 and 14, 16 and 17, up to 40 and
41). The model's five worst pairs are the same mixes with a noise load and
without:

=====================  =====================
First slot             Second slot
=====================  =====================
48 + 8                 48 + 0
48 + 24                48 + 0
48 + 8                 48 + 8
48 + 48                48 + 0
48 + 0                 48 + 0
=====================  =====================

The generator checks that these are still the model's five worst pairs and
writes the model's figure for every slot into ``latency.txt`` (target,
candidates, behind flag, model, slot alone and gap, times in ns, hex). The
24-candidate carriers use indices 0 to 23. ``run.sh latency`` builds once
and runs the loaded case (NOISE0 = 2,048, NOISE1 = 3,072, the load run's
values) and the unloaded one side by side. The first slot of each pair
leaves on its slot boundary four slots ahead of its target, as in the load
run, and the second slot's frames are queued with it. The checks of the
long run apply, and the latency run adds these:

=======================================  ======================================
Check                                    Passes when
=======================================  ======================================
noise                                    NOISE0 and NOISE1 read back equal to
                                         the case after the traffic
right behind                             the second slot's first frame starts
                                         less than 1 us after the first slot's
                                         last byte
acceptance                               one acceptance per slot
latency against the model                last request byte to the later of the
                                         last weight word on both links and
                                         the end of the decisions frame, at
                                         most the model's figure for that slot
                                         and at most 1,500 us
=======================================  ======================================

The model's figure covers the first slot of a pair as well, since the
second slot can hold the shared selector that the first slot's other
carrier needs. With ``--bad`` the bench holds every slot to the model's
figure for the slot alone, in place of both the pair figure and the
1,500 us bound, so every second slot must fail.

Board units
~~~~~~~~~~~

The board run (steps in ``tests/top/board.svh``) plays the ten slots of the
resets case three slots apart while it works the flash updater, PHY
management and link status through register frames, as a DU would. Both
devices send a ready word every 100 us from power-up. Register frames wait
for each other's responses, and request frames go out at their pace at the
same time, so the board's register traffic shares the line with the slots.

#. After reset, before any frame: the flash pins idle, reconfig_n released,
   MDC low, MDIO released, no flash command and no MDIO frame, and
   phy_reset_n rising PHY_RESET_CYCLES after tx_reset falls.
#. After lock, the LEDs against STATUS (led[1] reference good, led[2]
   fallback, led[3] the three locks, led[0] the heartbeat bit).
#. MDIO: a write and its read, the PHY identifier, two commands in one frame
   (the second refused, busy read in the next operation, only the first
   frame on the line), a read of an address with no PHY (bit 17 set), the
   interrupt level and latch and its clear.
#. Flash: ERASE of 0x400000, and while the part erases FLASH_STATUS busy,
   both link status registers, an MDIO read and a refused FLASH_DATA write,
   with slot traffic going on.
#. Link 1's device turns to fault and link 0's status line stops.
#. Two pages programmed in page frames (address, 64 words and PROGRAM in one
   frame), checked in the part and read back through READ at four offsets.
#. Once the loss time has passed: link 1 in fault and link 0 lost in the
   registers, link 0's loss event, the heartbeat in its fast mode and the
   board pins again.
#. CHECK with a wrong CRC (done, no match) and RELOAD refused, reconfig_n
   still released. ERASE at 0x3F0000 and 0x000000 and PROGRAM at 0x3FFF00
   refused, and the part never written or erased below 0x400000.
#. A page frame with a flash reset frame right behind it, so that the reset
   lands in the page program's data: the part sees the command cut, and
   FLASH_STATUS reads idle, empty and unmatched. The update is then retried
   from the erase, checked (CRC and FLASH_RESULT) and found matching, with
   no protocol error at the part.
#. After the slots: every decisions frame sent more than 100 us after the
   fault carries link 1's fault flag and none of link 0's, and every one
   sent 350 us and 100 us after link 0's last word carries link 0's loss
   flag. The counters, responses, decisions and link frames are checked as
   in the short run.
#. Force fallback, then RELOAD after the matching CHECK: reconfig_n goes low
   and stays low.

The PHY model also checks MDC against clause 22 throughout. The image runs
MDC at exactly the clause's shortest period, so at the oscillator's +35 ppm
every period is short by about 16 ps. This is row 12 of the board review
and is printed as a miss, apart from the run's result.

In the last run (runs/2026-12-22-board-tests.md) the board run passed 1,517
checks with none failed in 4.1 ms of simulated time and 242 s, and its bad
input failed 3. The review check of MDC missed, with 567 periods under
400 ns, the shortest 399.983 ns.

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

After the recovery rule gained its slot after a fault, ``run.sh reference``
passed 2,331 checks and ``run.sh short`` 356, none failed, in 292 s and
106 s of simulation (runs/2026-12-21-late-pps-recovery.md). The long run was
not repeated.

The settings and resets runs were added later and last run on the files
of commit 1378aaa with the bench of this page:

==========================  ================  =========  ==================================
Run                         Result            Simulated  Wall time (build, simulation)
==========================  ================  =========  ==================================
``run.sh settings``         409 passed        2.2 ms     77 s, 134 s
``run.sh settings --bad``   405 passed,       2.2 ms     83 s, 162 s
                            4 failed
``run.sh resets``           596 passed        4.0 ms     71 s, 242 s
``run.sh resets --bad``     591 passed,       6.1 ms     about 70 s, 384 s
                            6 failed
``run.sh short``            356 passed        1.5 ms     65 s, 92 s
``run.sh short --bad``      355 passed,       1.5 ms     68 s, 92 s
                            1 failed
==========================  ================  =========  ==================================

The flipped resets run fails on the lost slot 13 (no decisions frame, no
slot frame on either link, no latency, one slot fewer decided) and on the
abort count after the link reset, and it simulates longer because it waits
for slot 13 until its limit. The flipped settings run fails on exactly what
was planted: the refused
write's status byte (response 26, byte 25), slot 16's decisions and 3,528
and 3,530 weight words of slot 16 on the two links. In the resets run the
lanes took slot 16 213.5 us after the lane reset ended and wrote the first
link buffer word 226.0 us after it, the link reset cut slot 22 11.2 us into
its frame on both links and slot 25 followed whole, and the tim reset was
marked on both links 0.197 and 0.198 us after tim_reset rose, with the good
PPS 260.8 us later.

The settings run of the settings section above, with its eleven slots,
ran on the files of commit fb1f522:

==========================  ================  =========  ==================================
Run                         Result            Simulated  Wall time (in all)
==========================  ================  =========  ==================================
``run.sh settings``         643 passed,       4.4 ms     5.1 min
                            1 failed
``run.sh settings --bad``   617 passed,       4.4 ms     3.6 min
                            27 failed
==========================  ================  =========  ==================================

On the same files ``run.sh short`` passed 356 checks, none failed. The
resets, board and reference runs, whose fallback frames now go through the
same comparison with no beam written, were not run again.

The one failure was the 0x001C count of the forced fallback, which the
bench then expected to grow by two, for the cut slot 31 as well. The
specification has since kept the rule that every finished slot is counted
once in 0x0018 or 0x001C, the bench expects one, and the settings run
passed 644 of 644 checks, on commit d75661a and again on 9a0c424 (4 ms
simulated, 219 s). Every other step passed:

* The copy frame's staging write ran 1.153 us after lane control entered
  its copy for slot 16, which took 21.845 us, and was refused.
* Slots 22, 25 and 28 matched the model with no load, 2,048 and 3,072, and
  4,096 and 1,024, on both links.
* The forced fallback was marked on links 0 and 1 1.177 and 1.178 us after
  its CONTROL frame started on the wire, each link sent both fallback beams
  as written (with the two saturated halves), one fallback frame at each of
  the four boundaries up to the release and none after, slot 34's decisions
  carried the fallback flag, and slot 37 was sent whole. From the CONTROL
  frame to the first boundary after the release took 492.7 us.
* Lane 0's group FIFO reached 64 of its 64 words 96.2 us after slot 40's
  last request byte, and the room flag held the selector for 69.4 us in
  all (5,208 sel_clk cycles), during which lane 2 got no word. 420 group
  words went from the selector through the FIFO to the solver, and slot
  40's latency was 420.5 us.

The bad input of the settings run plants these, and each check concerned
fails on it:

=====================================  ======================================
Bad input                              Fails
=====================================  ======================================
slot 16 expected as slot 13 and        slot 16's decisions and weights, the
refused staging writes expected taken  pending write's status (response 26)
slots 22 and 28 expected as slot 25    their decisions and weights on both
                                       links
the copy frame sent after the copy     the copy check and the CODEBOOK_COMMIT
                                       read in response 31
forced frames expected with the        both links' entry checks, the STATUS
reference flag, STATUS bit 5 expected  read, slot 34's decisions, the
clear, slot 34 without the fallback    boundary check on both links and the
flag, the release one boundary later,  0x001B check
0x001B expected to grow by two
link 1 port 3 of the first beam        the four fallback frames on link 1
expected one bit off                   that carry that beam
lane 0's FIFO expected beyond 64       the fill, the held selector and the
words, the selector expected held for  word count checks
a million cycles, one word more
expected at the solver
=====================================  ======================================

Forcing the FIFO's read port from the bench does not work in Verilator
5.046. With forces on both sides of the port (the solver's group_valid and
the FIFO's rd_ready), the solver took one word after the release that the
FIFO did not give, and one problem of slot 40 came out wrong. The traffic
of slot 40 fills the FIFO by itself, so the bench forces nothing there.

With fixes E and F in link_sequencer, the runs were made again on the
files of commit 5ac77c2 with the new sequencer and this bench, except the
reference run and the timing smoke test, which ran on commit e9b5483 with
the new sequencer (before the recovery change of 5ac77c2):

=================================  ================  =========  ======================
Run                                Result            Simulated  Wall time (in all)
=================================  ================  =========  ======================
``run.sh resets``                  625 passed        4.1 ms     6.5 min
``run.sh resets``, sequencer       594 passed,       4.0 ms     6.0 min
before E and F                     8 failed
``run.sh short``                   356 passed        1.5 ms     3.1 min
``run.sh reference``               2,298 passed      17.5 ms    13.6 min
timing_smoke                       18 passed         none       2.1 min
=================================  ================  =========  ======================

On the sequencer before E and F the resets run fails where the two fixes
change what the links show: no fallback frame after either link reset, no
fallback while link 0 is in reset, link 1 sending slot 37 whole while link
0 lost it, and the frame lists of the two links differing there. With E
and F, link 1 was marked 0.23 us after link 0's lock dropped, link 0 was
in reset for 12.2 us and marked 12.4 us after the drop, and weights came
back 94.5 us after link 0 left reset, at the next boundary. After the
CONTROL link reset both links sent the fallback frame (target slot 19,
flags 5) as their next frame. The recovery after the tim reset made slots
28 and 31 late, as before.

The domain resets of this page ran on the files of commit 509ed8d, which
grows the resets case to 44 slots and shortens its mid-run waits to 8
slots. The short run's bad input and the board run ran on those of commit
ff79bf5, which differ only there:

==========================  ================  =========  ==================================
Run                         Result            Simulated  Wall time (simulation, in all)
==========================  ================  =========  ==================================
``run.sh short``            430 passed        1.70 ms    86 s, 3.7 min
``run.sh short --bad``      423 passed,       1.70 ms    99 s
                            7 failed
``run.sh resets``           1,934 passed,     13.9 ms    781 s, 16.3 min
                            6 failed
``run.sh resets --bad``     1,906 passed,     15.4 ms    865 s
                            29 failed
``run.sh settings``         643 passed,       4.4 ms     213 s, 5.9 min
                            1 failed
``run.sh board``            1,517 passed      4.0 ms     214 s
==========================  ================  =========  ==================================

The machine was shared (a load of about 10), and the short run of the
commit before took 69 s of simulation for 1.50 ms and 2.2 min in all on
it. The short run's resets add 0.20 ms of simulated time (13 %). The
simulation ran at 15 to 22 us of simulated time per second as the load
changed, so the wall times above are rough. The bad resets run was started
from the binary that ``run.sh resets`` had built, alongside it. The
settings run failed only the 0x001C check that the counting rule has since
settled (644 passed on the merged tree), and the board run, now on its own
ten-slot case equal to the old resets case, passed as before.

The six failures of the resets run are two disagreements between the RTL
and the specification's resets of one domain. Both come from a forced
reset that no source in the image can make:

* A sel reset alone, 40 us after the lanes accepted slot 112, leaves the
  lanes waiting for the rest of a group that the selector was sending.
  Slot 112 never finishes, lane control keeps its link weight buffer
  (``buffer_free`` reads 10 at the end) and never accepts slot 115, which
  has no decisions frame, no slot frame on either link and no latency
  (five checks). The specification's row for dp and sel says that the slots
  in the lanes are lost, as they are after a lane reset, and says nothing
  of later slots. Either the row should say that the two domains are
  only ever reset together, or the lanes must give up a problem whose group
  was cut.
* A dp reset alone lost slot 49 as it should, and slots 52 and 55 were
  whole and equal to the model, but 0x001D then counted two incomplete
  decisions slots dropped for the one slot lost. Seen inside the image,
  the drops came with the first records of slots 52 and 61, so an
  incomplete slot other than 49 was left in the decisions store. The
  selector, which keeps running through a dp reset alone, is the likely
  source. We did not trace it further.

Every other step passed. The status word whose start bit began as each
link's reset ended, and was sampled on the first sclk edge after it, was
ignored and the word after it taken (0x001E read 0x01005B81 and 0x001F 0x01005C02, one word
each). After the dp reset, slot 52's close word was at the lanes' port 64 ns
after dp_reset fell, and the lanes accepted it 213.474 us and wrote the first
link buffer word 226.0 us after it. rgmii_rxc stopped 3 us into slot 61's
second request frame, rx_reset rose 1.0 us later and fell 16.5 us after the
clock returned. The PPS of the first tim_clk cycle after the tim reset was
sampled 8.0 ns after tim_reset fell and not taken, and recovery came on the
next PPS, 617.2 us later. The link reset during the missing-PPS fault came
130.1 us after it, and the image recovered 692.6 us after the reset with one
return from fallback. The tx reset cut a decisions frame after 303 bytes,
phy_reset_n stayed low for 4.008 us (500 cycles) after tx_reset fell, the
read of the first rx_clk cycle started 22.5 us after it and found every
register at its reset value, the tx reset took the tim domain through one
reset (the monitor waits for tim_clk again), and the image locked again
1.26 ms after the reset. In the short run the last reset before the first
PPS ended 108.6 us ahead of it, and the image locked on the second PPS as
before.

The bad input fails on each plant: the abort words and slot 13 of the
first steps, both status probes, slot 49 (dp) expected whole and slot 58
(rx) expected lost in their places of that run (slots 55 and 64), the
recovery on the first-cycle PPS, the flags of both links after the link
reset during the fault, CUTOFF after the tx reset (response 80a1) and
slot 112 (sel) expected whole (slot 127 there), besides the six failures
of the good input. In the short run's bad input, each of its seven plants
fails once.

The lane reset group and its lost-slot counts were first run on the bench
of commit 803961a, with the RTL before the group (e9cd495) and with the
group merged in (c51dfef). Its dp step reset the lanes while slot 49's frame
was on the links, with slot 52 in the lanes and slot 55 at the port. The
step was then moved 12.6 us earlier, to slot 55's close, so that slots 49 and
52 are both in the lanes, and the final runs used that bench on the merged
RTL:

======================================  ===================  =========  ==========
Run                                     Result               Simulated  Simulation
======================================  ===================  =========  ==========
``run.sh resets``, 803961a, before the  2,499 passed,        17.8 ms    1,093 s
group                                   17 failed
``run.sh resets``, 803961a              2,527 passed         15.1 ms    1,022 s
``run.sh resets --bad``, 803961a        2,297 passed,        17.4 ms    1,077 s
                                        33 failed
``run.sh resets``                       2,515 passed         15.1 ms    948 s
``run.sh resets --bad``                 2,285 passed,        17.4 ms    1,071 s
                                        33 failed
``run.sh short``                        430 passed           1.70 ms    115 s
``run.sh short --bad``                  423 passed,          1.70 ms    112 s
                                        7 failed
======================================  ===================  =========  ==========

Before the group, every count and coupling check of the lane resets failed,
and so did the slots after the tx reset in the records and after the sel
reset. The first two columns are the bench of 803961a:

=======================================  ===================  ==============  =========
Check                                    Before the group     With the group  Final
=======================================  ===================  ==============  =========
0x001D at the CONTROL lane reset         +0                   +1              +1
0x001D at the forced dp reset            +0 for 2             +2              +3
0x001D from the dp reset to the tx       +1 for 2             +2              +3
reset
0x001D at the forced sel reset           +0                   +2              +2
domains reset by a forced dp or sel      that domain alone    dp and sel      dp and sel
reset
slot 139, the first after the tx reset   no decisions frame   whole, equal    whole,
in the decision records                  (0x0017 reads 0)     to the model    equal
slot 148, after the sel reset            never sent, both     whole, both     whole,
                                         link buffers held    buffers free    both free
=======================================  ===================  ==============  =========

So the old RTL counted a lost slot only when a later slot needed its
decisions area (the +1 up to the tx reset), and the tx reset in the records
left the builder reading every later record shifted, as the review of the
per-problem plan worked out by hand: slot 139's records filled no area, and
nothing was decided up to the sel reset. Both disagreements that the
earlier resets run reported are settled by the group, since the forced
sel reset now takes dp with it.

In the final run the lanes took slot 52 89.5 us after slot 49, and the dp
reset came 3.9 us after slot 55's last request byte and 128.6 us after slot
49's acceptance, about 16 us before slot 49's done would have come. 0x001D
read 4 after the dp step (one from the CONTROL lane reset) and still 4 at
the tx reset. The tx reset in the records was forced at the fifth word of
a record of slot 121, lasted 1.020 us, and the record's last word was taken
0.409 us after it ended. Slot 139's decisions frame then had sequence
number 0 and equalled the model, and the counters read 0x0017 = 1, 0x0018 =
1, 0x001C = 1 (slot 121, finished while fallback was active after the
reset) and 0x001D = 0, so the cut slot was counted once in 0x001C and its
cut area had not been evicted. It was not evicted later either: 0x001D read
2 at the end, the two slots of the sel reset, which came 89.5 us after slot
142 was accepted and 2.0 us after slot 145. In the short run the forced dp
and sel resets each reset both domains.

The final bad input was run from the binary that ``run.sh resets`` had
built, alongside it. It failed on every plant, in the slots of its own
run: slot 13 and its count at the lane reset (and so the slots decided
after slot 37), the abort words, both status probes, slot 55 (first in the
lanes at the dp reset there) expected whole, sel in the forced dp reset,
the dp reset's count and the count up to the tx reset, slot 70 (rx)
expected lost, the PPS of the first cycle, the flags after the link reset
during the fault, CUTOFF after both tx resets (responses 808e and 80be),
slot 139's problem 0 and slot 127 expected decided, and at the sel reset
dp, the count, the held buffer and slot 142.

The run does not show whether a later eviction of slot 121's cut area
would be counted, because none came.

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
pulse given below without a reload. The figures are from the reference run
after the recovery rule gained its slot after a fault (2,331 passed, 0
failed, 17.5 ms simulated, 292 s of simulation). The counters showed 8
reference faults and 9 recovery pulses, the first lock included.

=========================  ==========  ==========  ===============  ========  ======
Fault                      Mark,       Mark,       Recovery pulse   Fallback  Later
                           link 0      link 1      after the fault  frames    faults
=========================  ==========  ==========  ===============  ========  ======
clock stop in mid-frame    1.172 us    1.173 us    395.4 us         7         0
clock stop between frames  1.150 us    1.151 us    846.4 us         12        0
missing PPS                0.243 us    0.244 us    700.0 us         10        0
early PPS                  0.206 us    0.207 us    708.0 us         11        0
late PPS                   0.240 us    0.242 us    700.0 us         10        0
one-cycle glitch           0.210 us    0.211 us    624.3 us         10        0
wrong seconds word         0.613 us    0.614 us    700.0 us         10        0
glitch during recovery     1.180 us    1.181 us    699.1 us         10        0
=========================  ==========  ==========  ===============  ========  ======

Before that change the late pulse, 8.0 us after the fault, was taken as the
recovery pulse, and the next on-time pulse raised one later fault. The
glitch now falls at another point of the second, because the run before it
no longer has that extra fault.

Reference check count. The reference run gave 2,331 checks on branch commit
15e4c81 and 2,235 on the branch of the fallback table in LUT RAM, none
failed on either, with the same bench. Its count follows the number of link
frames that the bench receives, because every whole frame adds a CRC check
and a content check on its link at the end of the run, one check that both
links carry it, and one check on its link in every later fault, whose test
that no slot frame follows the fault walks all the frames seen so far. A
frame pair in fault k of n therefore adds 5 + 2 (n - k) checks. Every
register answer adds two (frame and content), so a STATUS poll more or less
in a recovery wait moves the count by two. Both logs show the same counters,
recovery pulses and marks, except 0.14 us more on the missing and late PPS
(the table copy that a fallback frame now waits for), and a fallback frame
column one lower for every fault (7, 12, 10, 11, 10, 10, 10 and 10 before,
6, 11, 9, 10, 9, 9, 9 and 9 after). The table branch also clears the owed
fallback frame when the links leave fallback, which removes the frame that a
flywheel boundary one or two cycles before the recovery tick used to order,
and that is the only change on the branch that takes frames away. One frame
pair fewer in each of the eight faults gives 8 x 5 = 40 fewer end checks and
2 x (7 + 6 + ... + 0) = 56 fewer fault checks, 96 in all, which is the
difference. The logs do not list single frames, so which frame of each
fault went was not seen directly. The later start of the fallback frames
moves no frame across a window and so changes nothing by itself.

On the merged code (commit 4639ed7) the run passed 2,233, 0 failed, in 333 s
of simulation. It locked 2 us later than the table branch's run (962.6 us
against 960.6 us), every recovery pulse but those at a fixed second came 0.7
to 5.8 us earlier (clock stop in mid-frame 391.9 us, between frames 839.3
us, glitch 619.4 us, glitch during recovery 699.1 us), and the fallback
frame column equals the table branch's. The two checks fewer fit one
register answer, a STATUS poll of the earlier recoveries, which we did not
confirm frame by frame.

Runs on the merged code
~~~~~~~~~~~~~~~~~~~~~~~

The new scenarios were first run on commit 4639ed7, before the lane and
tx_clk retiming, from one binary built with the resets run's options (the
reference scenario too, since the run's options change only the C++
optimization). There reset_windows passed 1,331 checks, settings_resets 572,
and the reference scenario with the two link resets failed 3 of 2,935. The
branch was then merged with commit 9c2ebba, which carries the retiming
(merge commit 6619df0), and the link sequencer was changed as described
below (commit 647f711, with the bench's new plants in 632ac5d). The runs on
those commits:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 11 13

   * - Run
     - Commit
     - Result
     - Simulated
     - Simulation
   * - ``make resets``, resets scenario
     - 6619df0
     - 2,506 passed
     - 15.1 ms
     - 2,024 s
   * - ``make resets``, reset_windows scenario
     - 6619df0
     - 1,331 passed
     - 8.5 ms
     - 1,126 s
   * - ``make resets``, resets scenario
     - 632ac5d
     - 2,506 passed
     - 15.1 ms
     - 2,074 s
   * - ``make resets``, reset_windows scenario
     - 632ac5d
     - 1,331 passed
     - 8.5 ms
     - 1,123 s
   * - reset_windows scenario, bad input
     - 632ac5d
     - 1,325 passed, 6 failed
     - 8.5 ms
     - 1,131 s
   * - ``make settings``, settings scenario
     - 632ac5d
     - 917 passed
     - 6.7 ms
     - 856 s
   * - ``make settings``, settings_resets scenario
     - 632ac5d
     - 572 passed
     - 4.3 ms
     - 570 s
   * - settings_resets scenario, bad input
     - 632ac5d
     - 565 passed, 8 failed
     - 6.2 ms
     - 823 s
   * - ``make top-short``
     - 632ac5d
     - 430 passed
     - 1.7 ms
     - 225 s
   * - ``tests/unit/timing_smoke/run.sh``
     - 647f711
     - 60 passed
     - none
     - 98 s in all

``make reference`` then built with -Os, and its C++ compile ran for 68
minutes on 6619df0 and 50 minutes on 632ac5d under the machine's load
without ending, so both were stopped. The reference
scenario then ran from the binary that ``make resets`` had built on
632ac5d, as on 4639ed7. ``make reference`` as committed has not been run on
the merged code, and the reference scenario has not been run on 6619df0,
so the miss below was last seen on the sequencer of 4639ed7.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 11 13

   * - Run
     - Commit
     - Result
     - Simulated
     - Simulation
   * - reference scenario, resets run's binary
     - 632ac5d
     - 2,945 passed
     - 21.7 ms
     - 3,098 s
   * - reference scenario, bad input
     - 632ac5d
     - 2,934 passed, 11 failed
     - 21.7 ms
     - 3,035 s

The bad inputs were run from the binaries that ``make resets`` and ``make
settings`` had built, alongside them. Each new plant failed. In the
reset_windows scenario the waiting slot expected in 0x001D failed its count
check, slot 28 expected lost whole failed twice (its decisions frame was
sent), the reset 427.7 ns after slot 55's acceptance failed its expected
double count, and the cut slot expected in 0x0017 failed the three-slot
count check. The sixth failure is that step's own register answer (response
0x802C, byte 47), whose expected counters follow the plant. In the
settings_resets scenario slot 16 expected whole failed five checks (the
counts, its decisions frame, the frame on each link and its latency), and
slot 25 expected with slot 22's results failed its decisions and both
links' weights.

In the reset_windows scenario on 6619df0 the lane resets at an acceptance
gave:

===========================  ======  ====  ==============  ==============
Offset from the take edge    Slot    0x1D  At the port     In the lanes
===========================  ======  ====  ==============  ==============
-5.3, 1.0 and 11.7 ns        34-40   +1    1               0
22.3, 33.0, 54.3 ns          43-49   +1    0               1
107.7, 427.7 ns              52, 55  +1    0               1
===========================  ======  ====  ==============  ==============

On 4639ed7 the reset 11.7 ns after the take edge (slot 40) was counted by
neither side, and on the retimed code it was counted at the port. Both are
allowed by the first exception. The lane reset after the records came 0.5
us after slot 28's 28th record. The rx reset came 127.8 us after the lanes
took slot 16 and 4.9 us after slot 22's last request byte. After the tx
reset in the records, slot 61 was counted once in 0x0018 or 0x001C and
once in 0x001D, and one decisions area was evicted.
In the settings_resets scenario on 632ac5d the lane reset came 5.0 us
into the copy, after 473 of 2,048 words, and the noise write executed 4.97
us after slot 25's last request byte, 77.4 us before the lanes took it, as
on 4639ed7.

Fallback frames at a link reset during a fault. On 4639ed7 both link
resets of the reference scenario failed the check that the link which was
not reset sends the fallback frame twice, at 17,810 us (link 1 reset alone
between fallback frames, 130.1 us after the missing PPS) and at 19,880 us
(link 0 reset in a fallback frame's payload, 100.4 us after it). The reset
link was marked again 14.1 us after its lock dropped, as it should be, and
the other link sent no frame at all until the check, 10 us after the reset
link left reset. The check that both links carry the same frames then
failed at frame 95 (slot 195, flags 7, length 32 on both links), behind
the frame that one link had sent and the other had not.

The cause is in link_sequencer. In normal mode a link reset raises
wants_fallback, and enter_fallback owes both links an abort and the
fallback frame. The framer sends two fallback frames for an abort command
and one for a plain fallback command. During a reference fault the
sequencer is already out of normal mode, so enter_fallback does not act
again, and only the loop that marks a link in reset owes that link its
abort. The other link kept its single fallback frame per slot boundary, and
in the short cell's 100 us slot the next boundary came 70 us or more after
the reset.

The specification's sclk row gives the rule for a reset of either link
with no condition on the mode: the other link's frame in flight is aborted
at once and each link sends the fallback frame twice, the reset link as
soon as it leaves reset. The sequencer paragraph lists a link reset with
the other causes after which an abort and the fallback frame are commanded
on each link. Only the words "without the reference fault flag" are
written for a reset in normal mode, and they concern the flags alone. We
therefore took the RTL to be wrong. The sequencer now keeps reset_seen of
the cycle before, and in the cycle in which a link reset begins while
fallback is active it owes both links an abort and the fallback frame, with
the target and flags of the slot's fallback frame. In normal mode nothing
changes, because enter_fallback acts in that same cycle. The extra abort
reaches a link only while fallback is active and its entry abort has been
served, so it never cuts a slot frame or changes who holds a weight
buffer, and no register counts it. The protocol models, which follow the
sequencer before this change, were not run again.

The reference scenario then ran on 632ac5d from the resets run's binary
and passed 2,945 checks, none failed (21.7 ms simulated, 3,098 s), with the
link that was not reset marked and sent its fallback frame twice in both
link resets during a fault (11 checks each, none failed). Its bad input
failed 11 of 2,945. With the fix the timing smoke test and the short run
pass, and the resets
scenario, whose link resets (both links during a fault through CONTROL bit
2, and each link alone in normal mode) the fix could touch, gives the 2,506
of 6619df0, with the other link marked 0.24 us after a lone link's lock
dropped as before. The resets and settings scenarios' own bad inputs were
not run again.

Runs on 0168f61. The reference build and the resets build generate the
same C++, since Verilator's default output split is already 20,000, and
differ only in GCC's -Os against -O0. Nearly all of the largest file is one
coroutine of 241,690 lines, the bench's main initial process with every task
inlined at each call. GCC compiles that file in 3 min 50 s at -O0 and had
not finished it after 75 minutes at -Os. ``make reference`` therefore runs
its scenario from the resets run's binary: both runs take the same options
and build into ``build/top/resets`` under a lock, Verilator skips the build
when nothing has changed, and the reference run's wall-time limit is 7,200
s. The four runs on 0168f61, with every bad input from the same binaries
(runs/2026-12-24-top-regressions-0168f61.md):

====================================  ========================  =========  ==========
Run                                   Result                    Simulated  Simulation
====================================  ========================  =========  ==========
``make resets``, resets               2,506 passed              15.1 ms    2,631 s
``make resets``, reset_windows        1,331 passed              8.5 ms     1,561 s
``make settings``, settings           917 passed                6.7 ms     1,198 s
``make settings``, settings_resets    572 passed                4.3 ms     796 s
``make board``                        1,670 passed              4.4 ms     679 s
``make reference``                    2,945 passed              21.7 ms    3,394 s
resets, bad input                     2,281 passed, 33 failed   17.4 ms    2,639 s
reset_windows, bad input              1,325 passed, 6 failed    8.5 ms     1,322 s
settings, bad input                   871 passed, 46 failed     6.7 ms     1,045 s
settings_resets, bad input            565 passed, 8 failed      6.2 ms     970 s
board, bad input                      1,667 passed, 3 failed    4.4 ms     675 s
reference, bad input                  2,934 passed, 11 failed   21.7 ms    3,416 s
====================================  ========================  =========  ==========

The settings bad input failed one check fewer than on 855d3a4 (870 passed,
47 failed), because the first fallback beam's planted word now fails in
three of link 1's fallback frames instead of four. Which frame no longer
carries that beam was not traced. The reference scenario's bad input flips
a word of the first slot's frame, which the clock stop in mid-frame cuts, so
that word is never compared and the 11 failures all come from the link reset
plants.

Noise load. The load run on the files of commit 211bfe6 passed 1,433
checks, none failed, in 47 ms simulated (684 s of simulation after an
11-minute build). Every decisions frame and weight word of the 16 slots
matched the model on both links, and the flipped run failed on exactly its
two words (1,432 passed, 2 failed). The short run on the same files passed
356 checks. The figures, with the model's for each pair, are in
runs/2026-12-22-top-load.md:

=====================================  ====================
Figure                                 Load run, 16 slots
=====================================  ====================
latency, first slot (codebook copy)    937.5 us
latency, 48 + 48                       911.8 to 916.4 us
latency, 48 + 0, 0 + 48 and 48 + 8     880.0 to 884.7 us
latency, 8 + 48                        887.5 and 892.4 us
latency, 0 + 0 behind 48 + 48          333.5 us
first requests of consecutive slots    999.0 to 1,000.0 us
acceptance after the last request      2.0 to 27.8 us
byte
interval between last weight words     57.5 to 1,938.0 us
=====================================  ====================

At one slot per millisecond no slot waited for the one before, so the
unbalanced pairs cost nothing here. The model's figures of up to 1,414.1
us for these pairs need the second slot's requests right behind the
first's, which no run has sent yet. The two 8 + 48 slots took 0.7 and 5.6
us more than model/schedule.py gives for them at this pace, although the
model's unit times are meant to be at or above the image's.

Worst pairs. The latency run on the files of commit 681706b passed 1,539
checks with a load and 1,539 without, none failed, in 62 ms simulated each
(777 and 775 s of simulation side by side after a 9.5-minute build). Every
slot was whole and equal to the model on both links, and the model's
figure lay at or above every one of the 42 latencies. The flipped run of
commit 13935d4 failed both latency checks of exactly the ten second slots
(1,519 passed, 20 failed). The figures for each slot are in
runs/2026-12-22-top-latency.md. The bench held each slot to the model of
commit 681706b, with a smallest margin of 3.2 us under a load and 1.8 us
without. The model rows below are those of commit 46387df, which takes the
later grant at every near tie of a shared selector and lies above all 42
latencies as well:

=====================================  ==============  ==============
Figure                                 Load            No load
=====================================  ==============  ==============
lone 48 + 48 slot (codebook copy)      935.1 us        925.3 us
first slots of the pairs               879.5 to        869.7 to
                                       913.8 us        899.5 us
second slots                           1,372.9 to      1,363.1 to
                                       1,405.4 us      1,395.6 us
model, second slots                    1,410.0 to      1,396.2 to
                                       1,427.8 us      1,412.0 us
smallest margin to the model           3.4 us          2.0 us
smallest margin to 1,500 us            94.6 us         104.4 us
second slot accepted after its last    396.4 to        396.4 to
request byte                           458.6 us        458.6 us
=====================================  ==============  ==============

The model's worst pair (48 + 0 behind 48 + 8) measured 1,399.0 us, a few
microseconds under the worst measured pairs (48 + 0 behind 48 + 48 or 48 +
0, 1,405.4 us), so the model's order of the pairs is not the image's.

Not covered
~~~~~~~~~~~

* Pairs other than the model's five worst and their mirrors, three slots
  sent back to back, and a codebook copy or a settings write inside a pair.
  The unit limits (the model's 1,499.6 us) cannot be set at top level.
* A reference fault that begins while one link is in reset (case 5 of the
  protocol models). The reference run resets one link alone only after
  its fault has begun. A tx reset during a management frame or a flash
  command, and any access in the first cycle after a sel reset, which has
  no input at the ports.
* A reset of tx alone from a cause inside the image, which has none. The
  runs force it, and they make the request of dp or sel alone by forcing
  its synchronizer's input (see Domain resets).
* A lane reset while a done overtakes its slot's last record, which no
  traffic was found to make (see Resets in the crossing windows).
* The PHY's in-band status, and a loss of the PHY link while rx_clk keeps
  running.
* A commit in the same few cycles as an acceptance, and settings other
  than the noise pair written while a closed slot waits. Nothing at the
  ports shows when a slot has been accepted (CODEBOOK_COMMIT shows only
  that a copy has ended), so a floor written right after a slot's requests
  can apply to that slot or to the next one.
* A forced fallback entered between frames or during a reference fault,
  FALLBACK writes while a fallback frame is in flight, and a force written
  in the same frame as its release.
* A group FIFO of lanes 1 to 3 at its slack, and a full FIFO under a noise
  load.
* The board units only in the board run (above): no flash reset while the
  part is busy at top level, no PHY reset through PHY_CONTROL, no link reset
  with status words in flight, and RELOAD only after a forced fallback.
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

Protocol models
---------------

The buffer handovers between the receive side, the lanes, the link
sequencer and the framers, and the link frame protocol, are checked with
Murphi models in ``formal/``. rumur v2025.02.02 turns each model into a C
verifier, which is compiled with ``cc -O2 -mcx16`` and searches every
reachable state on one thread. ``make model`` (``make -C formal``) runs
every variant in ``build/formal/`` in about four minutes on one core. It is
not part of CI.
``formal/README.md`` lists the files, the options and how a run is judged.

The models are at the smallest size at which requests meet: two candidate
buffers, two weight buffers, two links, and finished slots that target the
next slot or the one after. Resets and faults come at any step, as often as
the search likes.

=============  ===============================================  ======================
Model          Units and crossings                              Resets and faults
=============  ===============================================  ======================
candidates.m   request_parser's two slot buffers and its        rx, dp
               offer queue, close_cross, free_cross,
               lane_control's acceptance, release and
               announcements
weights.m      lane_control's two weight buffers and guard      dp, link 0, reference
               time, done_cross, link_sequencer's take,         faults
               return and per-link fallback logic, the return
               path, both command crossings, both framers and
               their done pulses
link_frames.m  link_sequencer's per-slot decision and fallback  link 0, reference
               logic, both command crossings, both framers      faults and recoveries
               word by word, and the device on each link
=============  ===============================================  ======================

The first model held the candidate and the weight buffers together. On two
threads, with every reset allowed, it had passed 104 million states after
40 minutes, and with a single reset 88 million states after 30 minutes, so
it was stopped and cut at lane_control. Each half leaves the other half's side free to do anything
that it could do: in candidates.m a released slot may finish and a weight
buffer may come back at any time, and in weights.m a closed slot is always
waiting.

Time in the models
~~~~~~~~~~~~~~~~~~

The models have no clock. Each rule is one step of one domain, and steps of
different domains interleave in every order. Where the RTL relies on time we
wrote the rule down as a condition:

* A reset is seen in another domain after any delay, and its end is seen at
  once, because the two-flop view of the end settles before any word sent
  after the end can arrive. While a domain is in reset, its own views of the
  other domain read as in reset, as the synchronizers' reset values do.
* A word sent towards a domain in reset is lost, and so is a word still in
  flight when the far side already sees a reset of the sender. A toggle
  arrives within a few cycles and a reset lasts at least three.
* The RTL has more than one synchronizer for some resets in one domain
  (lane_control's rx_in_reset and the syncs inside close_cross and
  free_cross, or link_sequencer's link_in_reset and the command crossing's
  ready). Each pair can differ by one cycle, and the models use one view. For
  link_in_reset this gives the same outcomes, because an issue's own setting
  of the outstanding bits wins over the clear in that cycle.
* lane_control's view of the rx reset and request_parser's view of the
  lane reset are never reset. When the two resets end close together, each
  side may see the other's end or not, and the model tries both.
* After an rx reset the receive side needs a whole request frame, at least
  0.5 us, before it can close a slot, and the lanes' announcement for the
  end of that reset arrives within a few cycles. No slot closes before it.
* The guard time after a lane reset ends only when every slot frame from
  before the reset is out and its buffer has come back. It is 213 us, and a
  frame takes 57.4 us.
* A slot boundary comes only when both framers have had the chance to send
  what the sequencer decided: both command crossings are empty, each framer
  out of reset is idle with nothing held, the sequencer has no fallback or
  abort that it could give now, and no finished slot that it must drop. Each
  of these takes a few cycles against 125,000 in a slot. A slot frame
  therefore never straddles a boundary in the model.
* The handshake's acknowledge is not modelled. A source is busy until the
  far side has taken its word.

Decisions
~~~~~~~~~

Where the protocol leaves something open we took what the RTL does, or
chose as follows:

* The device on each link is assumed, since its documentation was not
  available. It keeps at most one slot frame per target, applies the frame
  of slot N at boundary N, applies a fallback frame at once and drops its
  queue (cancel flag), and drops a frame at an abort word or when a framer
  reset cuts it, since the idle and abort words then fail its CRC.
* A device behind a link in reset is left out of the checks at a boundary,
  since nothing can reach it.
* A reference fault marks every slot that has finished by then (in the
  sequencer, a crossing, a framer or a device queue) as computed before it.
  A slot still in the lanes counts as computed after it. After a real loss
  the recovery needs a good PPS at least a second later and the lanes finish
  within 1.5 ms, so such a slot ends in fallback and is dropped. The models
  let the reference come back at any time.
* In link_frames.m the framer's sync and header are one step, the two abort
  words one step and a fallback frame's payload one step. There are no bit
  errors, so the second fallback frame and the second abort word serve no
  property here. The framer still counts its two fallback frames, as the
  RTL does.
* In weights.m the framer's CRC, abort words and fallback frames are folded
  into its idle state. In them the framer only waits before it can start
  the next slot frame, and the model may always wait, so no buffer state is
  lost. This took the built run from 8.5 million states (224 s) to 0.73
  million, with the same result.
* In weights.m the reference may come back at any boundary, but the
  sequencer stays in fallback while tx_clk sees a link reset.
* The receive side's frames are reduced to a request for a newer slot and
  the close of the collecting slot (last-frame flags or cut-off). A request
  for the collecting slot writes only the collecting buffer, which the
  collecting check covers.
* After the DU stops sending, no reset or fault comes. The recoveries, the
  ends of resets and the flywheel boundaries go on.

Properties
~~~~~~~~~~

Invariants hold in every reachable state. A message check fails when a unit
gets a message that its state does not expect. A liveness property holds
when from every reachable state a state with the property can be reached.

=============  ==========  ================================================
Model          Kind        Property
=============  ==========  ================================================
candidates.m   invariant   lanes hold only buffers that the receive side
                           gave them (no buffer has two owners)
candidates.m   invariant   receive side never collects into a buffer that
                           the lanes read
candidates.m   message     release of a buffer that the receive side
                           already holds, and lanes start a slot in a
                           candidate buffer that they hold
candidates.m   liveness    every candidate buffer comes back once traffic
                           stops
weights.m      invariant   lanes never write a weight buffer that a framer
                           reads
weights.m      invariant   a weight buffer has one owner (free or written
                           in lane_control, or held by a done word, the
                           sequencer, a command or a framer)
weights.m      invariant   slot frames carry the weights of the slot that
                           was commanded (no later slot has started in the
                           buffer)
weights.m      message     return of a weight buffer that is already free
                           or that the lanes are writing, slot done for a
                           weight buffer that the framers hold, slot command
                           while the framer holds one
weights.m      liveness    every weight buffer comes back once traffic
                           stops
link_frames.m  boundary    weights finished before a reference fault applied
                           after it
link_frames.m  boundary    one link holds the fallback and the other
                           weights, and the links hold the weights of
                           different slots
link_frames.m  boundary    a link holds weights at a boundary while the
                           reference is bad
link_frames.m  message     slot command while the framer holds one
link_frames.m  liveness    a reference fault reaches both devices
link_frames.m  liveness    the links can always go quiet (no deadlock)
=============  ==========  ================================================

Results
~~~~~~~

The last run of ``make model``, on rumur v2025.02.02 and one core, on the
RTL with fixes A to F built. Every variant gave its expected outcome, in
3.8 minutes in all.

==========================================  ========================================  ==========  ======
Variant                                     Outcome                                   States      Time
==========================================  ========================================  ==========  ======
candidates built (fixes A to D as built)    pass                                      12,160      0 s
candidates before fix C (A, B, D as built)  case 3, as expected                       999         0 s
candidates before any fix                   case 1, as expected                       218         0 s
candidates before any fix, messages only    release of a buffer that the receive      2,175       0 s
                                            side already holds, as expected
candidates with fix A                       case 2, as expected                       1,513       0 s
candidates with fixes A and B               case 3, as expected                       1,718       0 s
candidates with fixes A to C                case 4, as expected                       2,343       0 s
candidates with fixes A to D as proposed    pass                                      23,574      0 s
weights built                               pass                                      731,664     18 s
link_frames built (fixes E and F)           pass                                      1,996,196   36 s
link_frames built, no link reset            pass                                      869,984     18 s
link_frames before fixes E and F            case 5, as expected                       4,138       0 s
link_frames with fix E only                 case 6, as expected                       9,142       0 s
link_frames with fix F only                 case 5, as expected                       4,279       0 s
==========================================  ========================================  ==========  ======

Each property was seen to fail once on a planted fault, each run stopping
on the expected property:

=============  ==================================================  ==========================================
Model          Planted fault                                       Property that failed
=============  ==================================================  ==========================================
candidates.m   candidate buffer released as the slot starts        receive side never collects into a buffer
                                                                   that the lanes read
candidates.m   receive side ignores every free                     every candidate buffer comes back
candidates.m   as built, with the receive side blind to lane       every candidate buffer comes back
               resets
candidates.m   as built, with the lanes' view of the rx reset      every candidate buffer comes back
               cleared by their own reset
candidates.m   as built, with a slot closing before the lanes'     lanes hold only buffers that the receive
               announcement after an rx reset has arrived          side gave them
weights.m      guard time ends while frames are out                lanes never write a weight buffer that a
                                                                   framer reads, and (checked alone) slot
                                                                   frames carry the weights of the slot
weights.m      buffer returned when the first framer is done       a weight buffer has one owner
weights.m      no done pulse for a held frame dropped by an abort  every weight buffer comes back (1,121,760
                                                                   states, 28 s)
weights.m      slot frame issued while the framers hold a buffer   slot command while the framer holds one
weights.m      a link 0 reset also ends link 1's hold on the       lanes never write a weight buffer that a
               buffer of the frame it sends                        framer reads
link_frames.m  devices ignore the cancel flag                      weights finished before a fault applied
                                                                   after it
link_frames.m  link 1's device applies one boundary late           one link holds the fallback and the other
                                                                   weights, and (checked alone) the links
                                                                   hold the weights of different slots
link_frames.m  no fallback frames after an abort                   a link holds weights at a boundary while
                                                                   the reference is bad
link_frames.m  slot frame issued while the framers hold one        slot command while the framer holds one
link_frames.m  link 1 stuck in a fallback frame's header           a reference fault reaches both devices
link_frames.m  no done pulse at the end of a payload               the links can always go quiet
=============  ==================================================  ==========================================

weights.m follows the sequencer's fallback rule as built: a link reset is a
fault that takes both links to the marked fallback, the reset link is owed
its abort and fallback frame for when it leaves reset, and each link gets
its commands as soon as its own crossing is free. The planted link reset
fault shows why link 1's hold must end only with its own done pulse. Link
0 resets while slot A's frame is commanded on both links, the sequencer
sees the reset and returns A's buffer at once, the lanes start slot B in
it, and link 1's framer then sends A's payload from the buffer that B is
writing. With either half of the earlier rule put back, commands to both
links together or a link reset that is not a fault, weights.m still passes
(321,648 and 765,936 states, in runs that were not kept as variants). The
fallback rule changes which weights a device applies, which link_frames.m
checks, and not who owns a buffer.

The candidates model has the RTL's form of fixes A to D (``RTL_FORM``),
which differs from the proposal in fix C (see below), and passes. The
variant with the proposed form passes as well. The RTL before fix C fails
on case 3. The weights and link_frames models pass as built. The guard time
condition of weights.m is an assumption of the model, and the planted guard
fault shows what breaks without it.

Counterexamples
~~~~~~~~~~~~~~~

Each case is the model's shortest trace, told as events. The DU's slots are
A, B and so on, and buffer 0 is the first free one. Cases 1 to 4 were found
on the RTL before fixes A to D, and cases 5 and 6 before fixes E and F.

Case 1, an rx reset frees the lanes' buffer. request_parser's reset sets
both slot buffers to free, also a buffer that the lanes hold, which the
specification's rx row does not allow. The plain form: slot A collects in
buffer 0 and closes, the lanes take it, and while they rebuild from buffer 0
an rx reset comes. The next request opens buffer 0 and overwrites A's
candidates under the lanes. The model's shortest trace is a variant of it:
A is offered, the rx reset comes while the close word is in close_cross, the
word reaches dp before dp sees the reset, and lane_control starts A in
buffer 0 after the reset, which request_parser counts as free. Any rx reset
in mid-traffic can hit this, since the lanes hold a candidate buffer for
most of every slot.

Case 2, a start after the close word was withdrawn. lane_control decides to
take a closed slot in IDLE and starts it in START after the settings
snapshot has come back from tx_clk, without looking at closed_valid again.
With fix A: A is offered in buffer 0, an rx reset comes, the close word
reaches dp and lane_control takes it, dp sees the rx reset and close_cross
drops the word, the rx reset ends and lane_control announces both buffers
free, since it holds neither yet. The snapshot arrives and lane_control
starts A from buffer 0 anyway. The announcement frees buffer 0 at the
receive side, and the next slot collects into it while the lanes rebuild
from it. The rx reset has to fall inside the snapshot's round trip through two
crossings, which by reading is a few tens of cycles (not measured), so this
is rare. A source reset of handshake_cross
can also show a one-cycle dst_valid with the held word cleared to zero, when
the request toggle's reset value is seen a cycle before the reset itself.
That was found by reading the cell, not by the model, and fix B covers it
for the close crossing too.

Case 3, an announcement frees a buffer whose close is waiting. After a lane
reset lane_control announces every buffer that it does not hold, twice. The
first comes a few cycles after its own reset ends, because rx_reset_sync
leaves reset at 1 and lane_control takes its fall for the end of an rx
reset. The second comes when the guard time ends. With fixes A and B: a lane reset ends and both buffers are
announced free. Slot A closes in buffer 0 and is offered, and its close word
waits at dp for the guard time. The announcement of buffer 0 arrives and
request_parser, which has buffer 0 as the lanes', frees it. The guard time
ends and the lanes start A from buffer 0, while the receive side opens its
next slot in buffer 0. The guard-time announcement does the same to every
slot offered during the 213 us guard time, so this is likely after any lane
reset in mid-traffic.

Case 4, a stale announcement. With fixes A to C: an announcement of buffer 0,
made when the lanes held nothing, still waits in lane_control. A is offered
in buffer 0, an rx reset comes, and the lanes take and start A from a close
word that reached dp before dp saw the reset. The rx reset ends, and the new
announcement leaves buffer 0 out, but the old one goes out first and frees
buffer 0 under the lanes. In the RTL an announcement waits only while the
free crossing is busy or the receive side is in reset, and the lanes start
nothing until the guard time has ended, so we do not think the RTL can reach
this. The model has no time and does, and fix D closes it without relying on
time.

Case 5, one link in reset holds the fault's abort away from the other. The
sequencer gave a command only when both command crossings were ready, and a
crossing is not ready while its framer is in reset. Before fixes E and F:
slot N's frame
is commanded on both links and link 0 resets (its PLL unlocks), so link 0
loses the frame. A reference fault is flagged, and the abort waits for link
0. Link 1 sends slot N whole, its device queues it, and at boundary N, with
link 0 still in reset, link 1's device applies slot N's weights, which were
finished before the fault, and holds weights while the reference is bad.

Case 6, a reset of one link alone splits the links. With fix E only: slot
N's frame is commanded on both links, link 0 resets and loses it, and the
reset ends. Link 1 sends slot N whole, and at boundary N link 1's device
applies slot N while link 0's device keeps what it held. The RTL before fix
F did the same. The specification's sclk row then said only that a link
leaving reset sends the next commanded frame whole, and nothing told the
other link. A reset of
both links together (CONTROL bit 2) should not split them, since both lose
the same frame, but it was not modelled. Without link resets the link frame
protocol passes every check.

Proposed fixes
~~~~~~~~~~~~~~

All six fixes are built, and every model passes on the RTL as built. The
rows below keep the changes as they were proposed. Fix C was built in
another form. request_parser frees every buffer that it has given the
lanes, and one whose close word the crossing has just taken, when it sees a
lane reset begin. lane_control no longer announces at the end of the guard
time, and after an rx reset it leaves out a buffer whose close word waits at
its port. free_cross still carries no kind, so an announcement frees a
buffer that the lanes were given, as a release does. Both views of the
other side's reset are never reset, so whichever of an rx and a lane reset
ends first, one side acts on it. Fixes E and F are described in the
specification's sclk row and sequencer paragraph.

=====  =====================  ====================================================
Fix    Unit                   Change
=====  =====================  ====================================================
A      request_parser         An rx reset leaves both slot buffers unknown rather
                              than free. An unknown buffer becomes free only by
                              the lanes' release or announcement.
B      lane_control           START starts the slot only if closed_valid is still
                              high, and goes back to IDLE otherwise.
C      request_parser,        request_parser frees every buffer that it has given
       lane_control           the lanes, and every unknown one, when it sees a dp
                              reset (a new sync of dp_reset into rx_clk).
                              Announcements free only unknown buffers, and
                              lane_control sends none at the end of the guard
                              time. The one after its own reset stays, for an rx
                              reset that fell inside the lane reset.
D      lane_control           When lane_control sees an rx reset begin, it drops
                              every announcement that it has not yet sent.
E      link_sequencer         Abort and fallback commands go to each link as soon
                              as that link's crossing is ready. Slot frames still
                              go to both links in the same cycle.
F      link_sequencer         A link reset counts as a fault. The sequencer leaves
                              normal mode (abort and fallback on both links), owes
                              the reset link an abort and a fallback frame for when
                              it leaves reset, and returns to weights at the first
                              boundary after the reset with a good reference.
=====  =====================  ====================================================

Directed cases
~~~~~~~~~~~~~~

Each case above should become a top-level case. Case 6 is checked in the
resets run (a reset of link 0 alone, see "Domain resets"). Case 3 and the
order of the two resets' ends that fix C relies on are checked at unit level
by ``tests/unit/candidate_handover`` (``make smoke``): 40 lane resets with
the slot's close taken from 7 dp_clk cycles before to 21 after the guard
end, and 80 pairs of rx and lane resets whose ends are swept across each
other in 1 ns steps. It passes, and it failed on the RTL before fix C with
2,909 error cycles. Cases 1, 2 and 5 have not been added to the testbenches
yet.

* Case 1. With slot A in the lanes (100 us after its last request), write
  CONTROL bit 0, then send slot B's requests at once. A's decisions and
  every weight word of A must equal the model's. As built, B opens in buffer
  0 and A's later problems read B's candidates.
* Case 2. Assert the rx reset from the bench a few dp_clk cycles after
  lane_control leaves IDLE for slot A (``state == SNAPSHOT_WAIT``), since a
  CONTROL write cannot be timed to that. Then run slots B and C. Every slot
  must compute with its own candidates, and A either not at all or whole.
* Case 3. Write CONTROL bit 1 in mid-traffic, with the lane guard time
  shortened, and keep sending one slot per slot time. The slot that closes
  during the lane reset or its guard time, and the two after it, must equal
  the model's.
* Case 5. Drop link 0's PLL lock for 10 us while slot N's frame is on both
  links, with a reference fault (a stopped tim_clk) during link 1's frame.
  No slot frame may finish on link 1 after the fault. With fix F the link
  reset alone already aborts link 1, so the fault must come while link 0 is
  still in reset for the case to test fix E. link_sequencer's unit bench can
  run the same sequence with link_in_reset driven directly, which it does
  not do yet.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Time, except as the conditions above. In particular frames that finish
  after their target boundary, and the 10 us from a cause to its flag.
* tx, sel and tim resets, a reset of link 1 alone, and CONTROL bit 8
  (forced fallback), which the sequencer treats as it does a reference
  fault. The recovery rules for the PPS are reduced to the reference coming
  back at any time.
* The contents of the buffers: candidate valid flags, weights, CRCs, frame
  sequence numbers, the fallback table and the settings snapshot. Register
  frames, the receive ring, late and refused requests and the decisions
  stream.
* Bit errors on the links, and the device's status line.
* The joint model of candidate and weight buffers, for its size. The halves
  meet only at lane_control, and each half's environment allows more than
  the other half does.
