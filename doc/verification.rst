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
