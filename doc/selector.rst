Greedy selector and reciprocal square root
==========================================

greedy_selector grows the group of one subband problem on sel_clk (75 MHz).
It reads the problem's correlation matrix from a matrix store half, runs the
greedy growth of the specification ("Greedy selector") bit for bit, and sends
the group on the group stream of units.rst to the solver's dc_fifo. Four
multipliers do all the arithmetic: three multiplier lanes for the updates and
the scores, and the one inside rsqrt_unit.

Ports
-----

=================  ===  =====  ==============================================
Port               Dir  Width  Meaning
=================  ===  =====  ==============================================
clk                in   1      sel_clk
reset              in   1      sel_reset, asserted asynchronously
problem_valid      in   1      a problem is offered
problem_ready      out  1      the selector is idle and out of reset
problem_half       in   1      matrix store half of the problem
problem_count      in   6      n, 0 to 48 (a larger value is taken as 48)
problem_id         in   5      problem, returned in word 0 of the group
problem_floor      in   16     growth floor F (Q0.16)
matrix_rd_en       out  1      read strobe of the matrix store
matrix_rd_half     out  1      half being read, problem_half of the problem
matrix_rd_addr     out  11     word address (units.rst)
matrix_rd_data     in   36     read data, exactly 2 cycles after the strobe
matrix_release     out  1      one-cycle pulse once per problem, after the
                               last matrix read has returned
group_valid        out  1      group stream word valid
group_ready        in   1      the stream sink takes the word
group_data         out  36     group stream word (units.rst)
group_last         out  1      last word of the group
=================  ===  =====  ==============================================

A problem is taken in the cycle where problem_valid and problem_ready are both
high. problem_ready stays low from then until the last group word has been
taken, and while reset is asserted. The matrix half may be reused after
matrix_release. The stream respects group_ready and holds its word while
ready is low.

Operation
---------

The loader reads the info word and the diagonal of each compact candidate in
turn, two reads per candidate, and writes priority, exponent, candidate index
and R_ii into a LUT RAM table. A candidate with nonzero priority and a
positive diagonal is eligible. Its energy e_i = R_ii << 8 is scored on lane 0
while the next candidate is read, so the load takes 2n + 16 cycles including
the first winner. Eligible candidates are written into a list.

Each iteration then decides. We read the winner's energy and diagonal, form
F x R_ww on lane 0 and compare it with e_w << 8. At the same time rsqrt_unit
starts on e_w, and if the floor passes, the winner's factor row r_w[0..k-1]
is read into a small LUT RAM in each lane. The group stops at the floor, when
no candidate is left, or with the eighth member, in which case no update pass
and no rsqrt are run for it.

An update pass then takes every candidate of the list except the winner. A
dispatcher reads each one's energy, priority, exponent and R_iw (conjugated
when the candidate's index is above the winner's) into a four-entry FIFO, and
the three lanes take candidates from it in turn. Only the index is carried
through the matrix read latency, and the tables are read when R_iw returns.
This gives the values of the fetch, because a candidate's energy is written
back only after its own result. Each lane computes num_i,
r_i[k] = sat18((num_i y1) >> (37 - a)), the energy update and the new score
priority x e_i, and writes r_i[k] into the factor store. A collector takes one
lane result per cycle, writes the energy back, keeps the candidate for the
next list when its energy is still positive, and compares its key with the
best so far. Ties go to the lower compact index whatever order the results
arrive in. When the last key has been compared the next iteration starts.

Candidates that are not eligible are never dispatched. Their energy can never
grow again and their priority is fixed, so they can never be chosen, and their
factor rows are never read. The group stream is therefore the same as with
every candidate updated.

The group stream is built last: word 0 (problem, K, half and stop reason), the
K member words from the table, and G in member order read from the matrix
store with the conjugate rule. Words are read only when the eight-word output
FIFO has room for them, which is enough for one word a cycle. Each word
waits one cycle in a register before it is written into the FIFO, because
the member words come straight from the info table's read port, whose EBR
has no output register.

Lane schedule
-------------

A lane holds three candidates at once. The newest (A) goes through the k
products r_A[j] conj(r_w[j]) and the scaling by y1, the one before (B)
through the squared magnitude of r_B[k] and the energy update, and the oldest
(C) through priority x energy. In pass k a full slot is L = M + 8 cycles with M = max(4k, 1), and the
multiplier is used in every cycle of it from k = 1 on:

===========  =====================================================
Position     Multiplier operation
===========  =====================================================
0 to 4k - 1  A: re x re, im x im, im x re, re x im of r_A[j], r_w[j]
M, M + 1     C: priority x e[16:0], priority x e[24:17]
M + 2, + 3   B: re(r)^2, im(r)^2
M + 4 to +7  A: num_re high, low, num_im high, low, each x y1
===========  =====================================================

num_i is split into an 18-bit signed high part (bits 34 to 17) and a 17-bit
low part. The scaled value (high y1) + ((low y1) >> 17) is shifted by 20 - a,
which is fixed for a pass, by taking the 18-bit window at the shift and
testing the bits above it for saturation. The winner's energy is below 2^25,
so a and the shift both lie in 4 to 16. The window therefore starts at bit 4
to 16 of the scaled value, and only bits 21 to 32 of the saturation mask
depend on the shift. A simulation check stops the run if a lane starts with
any other shift.

A num outside 35 bits always saturates r_i[k], because y1 is at least 92,681
when a is 4 and at least 65,535 otherwise (over every energy below 2^25). Such
a num is not clamped. It sets a flag at the queue load, and the flag forces
r_i[k] to the saturated value with the sign of num. The flag is still there at
the imaginary window, at position 3 of the next slot, since the next load
comes at position 4 at the earliest.

The lanes start one cycle apart and run the same slot length, so their reads
of the factor store (three cycles ahead of each group of four products) and
their writes fall in different cycles. When the dispatcher has no candidate
left a lane runs two tail slots of 9 cycles to finish B and C, without
products of A. The loader's first scores and the floor product use lane 0
between passes.

A lane holds C's index, energy and exponent in one register, taken in the
cycle after its low score product is issued. C cannot change in that cycle,
even when the loader offers a score every other cycle. The winner's row
r_w[0..k-1] is held once, in a LUT RAM of the selector that is written only
between passes. A lane reads r_w[j] in the cycle its own factor read of
r_A[j] returns and keeps both words for the four products. The lanes' factor
reads never share a cycle, so the one read port serves all three. The slot
shape (4k, the start of the later stages and the last position) and the
saturation mask are registered once in the selector and shared by the three
lanes. Each lane clears its factor store write port between its writes, so
the selector ORs the three ports together.

Resources and timing
--------------------

==================  ================  ==================================
Resource            Count             Use
==================  ================  ==================================
MULT18X18D          4                 three lanes, rsqrt_unit
DP16KD              6                 factor rows (512 x 36, 8 c + j),
                                      rsqrt seed table, candidate info
                                      (two), energies, candidate lists
LUT RAM             48 DPR16X4        job and group FIFOs, member list,
                                      winner's row
LUT4 + CCU2C        2,907 + 454       synthesis
TRELLIS_COMB        4,287             after placement
TRELLIS_FF          3,987
==================  ================  ==================================

Out of context at 100 MHz on grade 7 the unit reached 121.6 and 119.5 MHz
on seeds 1 and 2 (runs/2026-12-23-lane-area.md). The selector takes about
1.13 times the 3,800 LUTs of the plan's estimate.

Cycles from the cycle a problem is taken to the cycle its last group word is
taken, with group_ready high, measured in the unit testbench. The register
in front of the group FIFO added one cycle to every case of the testbench
(2,346 to 2,347 at n = 48, K = 8); the random row was measured before it
and is given here with that cycle added:

=====================================  ==========
Problem                                Cycles
=====================================  ==========
n = 48, K = 8, model drops             2,288 to 2,430
n = 48, K = 8, full-scale channels     2,525
n = 48, K = 8, 247 random problems     691 to 2,525
n = 48, all priorities zero            105
n = 1                                  50
n = 0                                  5
=====================================  ==========

The selector is shared by two lanes, so its limit is a little under half a
correlation period, 3,700 sel_clk cycles at n = 48, and the unit testbench
scales it to other n with the formula below (specification.rst, Sizes and
margins).

A pass over m candidates at member k takes ceil(m / 3) L + 24 to 26 cycles,
each decision 14 to 16 cycles (mostly the rsqrt latency) and the output
about K (K + 1) / 2 + K + 7 cycles. Stalls on group_ready lengthen only the
output. The testbench and model/schedule.py take the upper figures, K =
min(8, n), 2 n + 20 cycles for the load and 8 cycles more, which gives 54
cycles at n = 1, 990 at n = 16 and 2,561 at n = 48, above every row of the
table.

In the lane array the selector's group_ready is a registered copy of the
FIFO's room, and each word reaches the lane's FIFO two cycles after it is
taken (lane.rst, Shared selector). The counts above end at the take, so
neither they nor the limits change.

Reciprocal square root unit
---------------------------

rsqrt_unit computes the pair (y1, a) of the specification ("Reciprocal square
root") for one x at a time. WIDTH (1 to 64, 40 by default) is the width of
x, and SEED_FILE the seed table written by model/gen_tables.py. The selector
uses WIDTH = 25.

=========  ===  =====  =====================================================
Port       Dir  Width  Meaning
=========  ===  =====  =====================================================
clk        in   1      clock
reset      in   1      active high, asserted asynchronously
in_valid   in   1      x is offered
in_ready   out  1      idle and out of reset
x          in   WIDTH  unsigned, nonzero
out_valid  out  1      one-cycle pulse, 12 cycles after x was taken
y1         out  17     unsigned Q1.17, valid with out_valid
a          out  6      signed, valid with out_valid
=========  ===  =====  =====================================================

y1 and a hold until the next x is taken, and a changes two cycles after that.
The unit can take a new x in the cycle of out_valid. It finds the top bit of x
with a tree count, aligns it to z >> 16, reads the seed from a DP16KD and runs
the Newton step as three products on one MULT18X18D: y0 y0, sq (z >> 16) with
z >> 16 split at bit 17, and y0 (h - 2^17).

Over all 196,608 values of z >> 16, sq stays below 2^17, t lies in 129,055 to
133,085, h - 2^17 in -1,007 to 1,008 and y1 in 65,535 to 131,060. The
min(2^17, ...) of the specification never acts, so y1 is given as 17 bits.
y1 can be below 2^16, for x just below 2^34.

Reading of the specification
----------------------------

* An eligible candidate needs a positive diagonal. The Q half of a diagonal
  entry is not used.
* Only eligible candidates are updated, as explained above, and the update
  after the eighth member is left out. Neither changes the group stream.
* The stop reason of word 0 is 1 (none eligible) for n = 0 and for a problem
  whose candidates all have zero priority.
* The conjugate of a stored Q of -131,072 is +131,072. The update takes it at
  19 bits, and the group stream carries it as its 18-bit pattern.

Verification
------------

The unit testbench in tests/unit/greedy_selector (the model's 21 problems,
back to back, again with random group_ready stalls, and a rerun after a
mid-problem reset) passes. With a script in the build folder, which is not
committed, we also ran 1,200 random problems from the model (drops and
full-range synthetic channels, random floors, zero and tied priorities, n from
0 to 48) through the same testbench, with and without stalls, and all
matched. tests/unit/greedy_selector_smoke runs the model's problems in
Icarus with four-state values and fails on any unknown control output after
the first reset edge. The rsqrt unit matched the model on every value of
z >> 16 at WIDTH 40 and 64 and on 20,000 random x at WIDTH 25. The selector
has not been run inside the lane or the top level.
