Zero-forcing solver
===================

zf_solver turns one group from the selector into the 256 weight words and
the decision record of its problem, on dp_clk. It copies the members'
channels out of the channel store, then runs the steps of arithmetic.rst as
a fixed sequence of phases on one complex multiply-accumulate pipeline
(zf_datapath) with four multipliers. The reciprocal square roots run in
zf_rsqrt, which borrows the pipeline's first multiplier for its three
products. Every result matches model/fixed.py bit for bit.

The solver takes one problem at a time. It accepts the next group once the
last weight and the last decision word of the current one have been taken.

Ports
-----

===============  ===  =====  ==================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==================================================
clk              in   1      dp_clk
reset            in   1      dp_reset, asserted asynchronously
group_valid      in   1      group stream word valid (units.rst)
group_ready      out  1      the solver takes the word
group_data       in   36     group stream word
group_last       in   1      last word of the group
noise            in   32     the carrier's noise register N, sampled in the
                             cycle after word 0 of the group is taken
chan_rd_en       out  1      channel store read strobe
chan_rd_half     out  1      half being read, bit 9 of group word 0
chan_rd_address  out  9      8 x compact index + port within the bank
chan_rd_data     in   136    {bank 3, bank 2, bank 1, bank 0}, exactly two
                             cycles after the strobe
chan_release     out  1      one-cycle pulse once per problem, after the last
                             channel word has been copied
weight_valid     out  1      weight word valid
weight_ready     in   1      the sink takes the word
weight_problem   out  5      problem of group word 0
weight_layer     out  3      layer 0 to 7
weight_port      out  5      port 0 to 31
weight_data      out  32     I [31:16], Q [15:0], each within +/-32,767
decision_valid   out  1      decision record word valid
decision_ready   in   1      the sink takes the word
decision_data    out  32     decision record word (units.rst)
decision_last    out  1      word 16 of the record
===============  ===  =====  ==================================================

group_ready is high only while the solver is waiting for or receiving a
group, and low during reset. A group of K = 0 is word 0 alone with
group_last set. A group whose group_last comes on word 0 is taken as K = 0,
and a K field above 8 as 8. The stream words after the member words are the
upper triangle of G in member order, as units.rst gives it.

Weights leave layer by layer: layer 0 ports 0 to 31, then layer 1, up to
layer 7. Layers at and above K are all zero. Both output streams hold their
word while ready is low, and the decision record leaves while the weights
are still being computed, so the two streams interleave in any way the
sinks allow.

Decision record
---------------

Word 0 carries the problem in [12:8], the stop reason of group word 0 bits
[11:10] in [5:4] (flags bits 1:0, flags bits 3:2 zero) and K in [3:0]. Its
target slot field [31:16] is zero and is filled in by lane_control. Words 1
to 8 hold the candidate index of layers 0 to 7 in [7:0], or 0xFF for an
unused layer. Words 9 to 16 hold the gain words of arithmetic.rst, zero for
an unused layer.

Operation
---------

Word 0 of the group gives the problem, K, the channel half and the stop
reason, and the solver samples noise in the next cycle, which lets the lane
register its lookup of the problem's noise. The member words fill a small
table of compact index, candidate index and exponent. Each G word is written
into the work memory as the conjugate lower-triangle entry, so that the
steps read G[i][k] for i > k directly. As soon as group_last arrives the
channel copy starts: one read of all four banks every four cycles, written
as four words into the channel memory, 32 cycles per member. chan_release
is pulsed after the last write, or at the end of the group when K is 0.

The arithmetic then runs phase by phase. A phase issues ops; an op is a run
of terms followed by one result. Each term multiplies two 18-bit complex
operands, read from the two copies of the work memory (or from the channel
memory in the expansion), and adds the product into a 57-bit accumulator.
After the last term the sum is shifted right by the op's shift (a floor
shift, or a left shift of up to 18 bits) and is then saturated to 18 or 16
bits, clamped, split into pieces, or handed to zf_rsqrt.

Values wider than an 18-bit operand are kept as 17-bit pieces in words eight
addresses apart (the sums num of step 2 and acc >> 17 of step 3, P, T[k][k],
the squared magnitudes of step 6 and the gain intermediates). An op that
uses them multiplies the pieces from the top down, and the accumulator
shifts its sum left by 17 bits before it adds each lower piece. The
unsigned values y, yy, u, v, kappa, lambda and the load are below 2^18. As
operand B such a value is split into bits 16:0 and bit 17, which go to the
two multipliers that a real operand leaves idle, and the combine stage adds
the upper product shifted by 17 bits. As operand A it is fed as two pieces.
No multiplier ever sees an operand of more than 18 signed bits.

=================  =========================  ==================================
Phase              Ops                        Result
=================  =========================  ==================================
NOISE_LOAD         K, only when N is nonzero  load_k, clamped to 2^18 - 1
DIAGONAL           K, 4 terms                 P_k (pieces) and a job for y_k
SQUARES            K(K+1)/2, 2 terms          yy for i >= k
EQUILIBRATE        K(K+1)/2                   T[i][k] and the pieces of T[k][k]
LAMBDA             K, only when N is nonzero  lambda_j
PIVOT              one per column             a job for u_c from d_c
NUMERATOR          K - 1 - c per column       the pieces of num
INVERSE_DIAGONAL   one per column             M[c][c]
FACTOR             K - 1 - c per column       L[i][c] from the num pieces
INVERSE_SUM        K - d per diagonal d       the pieces of acc >> 17
INVERSE_SCALE      K - d per diagonal d       M[k + d][k]
COLUMN_NORM        K                          a job for v_k from c_k
UNIT               K(K+1)/2                   U[i][k]
COMBINE            K per column               acc[j][c] into the column buffer
COMBINE_SCALE      K per column               B[j][c] = acc[j][c] >> beta_c
LOADED_SQUARE      K per column, N nonzero    the pieces of abs(B[j][c])^2
LOADED_SUM         one per column, N nonzero  a job for kappa_c from q_c
LOADED_SCALE       K per column, N nonzero    B[j][c] scaled by kappa_c
COEFFICIENT        K x K                      C[j][k]
GAIN_ROOT          K                          g1
GAIN_NORM          K                          g2, or its pieces when N is
                                              nonzero
GAIN_LOADED        K, only when N is nonzero  g2 times kappa
EXPAND             8 x 32, K terms each       the weight words
=================  =========================  ==================================

The inverse runs diagonal by diagonal (d = 1 to K - 1) rather than column by
column, because the entries of one diagonal do not depend on each other.
COMBINE writes the raw 39-bit sums of a column into a small LUT-RAM buffer
and tracks their largest signed size. COMBINE_SCALE then loads each sum
back into the accumulator and shifts it by beta_c. The load enters at the
combine stage in place of the products and is added to zero as the op's
first term, as is the noise word of NOISE_LOAD. The decision record's gain
words are normalized one bit per cycle while the expansion runs.

A phase that reads what the previous one wrote follows it through the op
queue, but its first op waits at the head of the queue until the pipeline
has drained. A phase that reads a rsqrt result, or whose shift takes a block
exponent, waits in a drain state instead, because the generator reads the
exponents as it makes the ops. SQUARES and UNIT are the exception: each of
their rows waits only for its own rsqrt result. Independent phases follow
each other directly.

Work memory
~~~~~~~~~~~

Both copies of the work memory (ram_sdp, 512 x 36) receive every write, so
that a term reads operand A from one and operand B from the other. A word
holds I in [35:18] and Q in [17:0]. The K x K regions are indexed 8 i + k.

=========  =========================================================
Address    Content
=========  =========================================================
0x000      G, then T, then L (lower triangle)
0x040      yy
0x080      M
0x0C0      U
0x100      B
0x140      C
0x180      pieces, 8 p + member: num or abs(B)^2 or g1 (p 0 to 2), acc >> 17
           or the loaded g2 (p 3, 4), P (p 5, 6)
0x1C0      scalars, 8 row + member: y, u, v, kappa, lambda, load, T[k][k]
           low and high piece
=========  =========================================================

The channel memory (ram_sdp, 512 x 36, the third EBR) holds member m's port
n at 256 + 32 m + n. Its first 96 words are loaded from rtl/rsqrt_seed.mem
at configuration and hold the rsqrt seeds, which zf_rsqrt reads through the
same port whenever the expansion is not running. All three memories use
their output register, so read data arrives two cycles after the address.
A memory is read only for a term or a seed, and never at an address that is
being written in the same cycle, so all three are built without the
read-during-write bypass (NO_READ_DURING_WRITE).

Pipeline
~~~~~~~~

An op generator walks the loops of the current phase and passes each op,
with its term count, slot count, the exponents of its final shift and a
term template, through a two-entry queue to the term stage. The template
gives each operand address a start, a stride per slot and a jump address
with the slot it is taken in, and the operand modes before and after that
jump. PIVOT, for example, reads scalar rows 7 and 6 of column c (stride -8)
and then jumps to L[c][0] and steps along the row (stride 1). The term
stage issues one term per cycle from the template and its own slot
counters, followed by idle slots where the op writes more than one piece,
so no decode of the phase lies between the op registers and the issued
term. The generator's own outputs are formed from a one-hot copy of the
phase, registered a cycle after the phase changes, which is early enough
because the generator takes no op in the first two cycles of a phase. The
op's final shift is computed in the cycle after each term is issued and
joins the term at the datapath's input.

From there a term takes two cycles to read its operands, one to form them,
one to multiply, one to combine the four products, one to accumulate and
three to shift, saturate and write, ten cycles in all. A phase that must
wait for the previous one therefore costs about fifteen cycles.

The shift of a result lies in -18 to 45, the range of the 6-bit shift
amount, and a simulation check stops the run on any other. The floor shift
runs from its largest step down, so that each stage carries only the bits
that the later steps can still bring into the 40-bit result. Its steps of
32 to 4 follow the sum register and its steps of 2 and 1 the next one. The saturation
flags come from that result, which is exact whenever the shifted sum fits 40
bits: a w-bit result saturates when its bits from w - 1 up differ from its
sign. One compare of the sum's size with shift + 39 covers a sum that does
not fit, and a sum of 0 or -1 never saturates. The compare and the tests of
the shifted bits are registered apart and joined after the register.

Weight words leave the queue through an output register, so both ends of
the weight stream are flip-flops. A pop frees its room in the queue's count
a cycle later, and the count's full test is a flip-flop of its own, which
keeps the pop and the count out of the term stage's hold.

zf_rsqrt normalizes its input and fetches the seed in a front end, and runs
the three Newton products in a back end, so consecutive jobs overlap. It
takes the first multiplier in cycles in which the pipeline issues no term,
and stalls the term stage when it has waited three cycles. rtl/lane/rsqrt_unit.sv
is not used here: it has its own multiplier and seed memory, and the solver
has no multiplier or EBR left for them.

Resets and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

A dp reset stops the solver at once and drops the problem in progress,
including any weights and decision words not yet taken. The solver's flops
take a registered copy of the reset, kept through synthesis, so the lane's
reset net ends at one flop per unit. group_ready is low while reset is
asserted and rises two cycles after it ends.

With K = 0 the solver copies nothing, pulses chan_release at the end of the
group, sends 256 zero weights and a record with K = 0, no candidates and
zero gains. With N = 0 the noise-load, lambda and loaded phases are
skipped, so the gains and weights are those of unloaded zero-forcing.

Cycles and resources
--------------------

Cycles from the first group word to the last weight or decision word, with
both sinks always ready, measured in the smoke test (its simulation run with
+nostall) on the unit problems and the generated ones:

====  ==========  ===========================
K     N = 0       N nonzero
====  ==========  ===========================
0     274
1     497         603
2     713         893
3     1,016
4     1,409       1,779
5     1,898       2,384
6     2,483
7     3,177       3,937
8     3,984       4,902
====  ==========  ===========================

The bench drives the group words and samples group_ready at the falling
edge. On the same RTL it counts two cycles fewer than it did when it drove
them at the rising edge, and the weight output register adds one cycle to
every problem.

At K = 8 the expansion takes 2,048 cycles and the rest about 1,940. Of
these, about 400 are waits for reciprocal square roots on the dependency
chain (the eight pivots and the batches of y and v), and most of the rest
are pipeline latencies between dependent ops (about fifteen cycles each in
the factor, the inverse and the combining columns). arithmetic.rst estimates
about 2,900 cycles. The solver stays below its limit of 5,000 cycles under a
load, which keeps the slot latency inside the bound (specification.rst, Sizes
and margins).

The unit testbench (``make unit-zf_solver``) counts 42 cycles more on the
same problems at K = 8, 4,026 without a load and 4,944 with one, and 272 at
K = 0. We have not traced the difference. The limit and model/schedule.py
use the unit testbench's figures.

The out-of-context run (runs/2026-12-23-lane-area.md) uses 4 MULT18X18D, 3
DP16KD, 3,258 LUT4, 324 CCU2C and 73 DPR16X4 after synthesis, and 4,580
TRELLIS_COMB after placement, about 1.76 times the 2,600 LUTs of the
estimate. It reached 132.3 and 131.4 MHz on seeds 1 and 2 against 125 MHz.
Synthesized alone, zf_datapath takes 1,545 LUT4 and 195 CCU2C, of which the
two floor shifts take about 580 LUT4, and zf_rsqrt 307 LUT4 and 32 CCU2C.
The rest is the phase sequencer, the channel copy, the queues and the
decision record.

Verification
------------

tests/unit/zf_solver_smoke/run.sh drives the eight solver problems of
tests/cases/unit and sixteen generated ones (K = 1 to 8 twice, six of them
with a nonzero noise register) through the solver in Verilator with random
stalls on both outputs, and compares every weight word and decision word
with the model. With --bad it corrupts one expected weight and must fail.
