Solver arithmetic
=================

The zero-forcing solver works on the selector's output: K members (0 to 8) in
order of choice, each with its channel exponent s_k and its stored 17-bit
channel h_k[n] at 32 ports, the K x K matrix G = R[S, S] of stored correlation
entries in member order, and the carrier's noise register N. It returns 8
layers of 32 weights and one gain word per layer. Layer k serves member k.

We first scale G to unit diagonal (equilibration), so that every later K x K
value has a range that does not depend on how strong or how peaky the
members' channels are. The equilibrated matrix is factored by Cholesky with
the shared reciprocal square root as the inverse pivot, the triangular factor
is inverted, and each column of the inverse is scaled to unit norm. The
product of the inverse with its own unit columns gives the combining matrix
B, whose column k is the normalized zero-forcing column in the equilibrated
space. Folding the equilibration back into B gives coefficients C that the
expansion applies to the stored channels. Because the solve uses the same
scaled channels that G was formed from, the weight columns come out with unit
norm without any use of the exponents. The exponents enter only the gains.

Every step below is integer arithmetic. ">>" is a floor shift (arithmetic
right shift) and a negative shift amount means a left shift. sat18 saturates
to +/-131,071 and sat16 to +/-32,767. Sums are exact. rsqrt(x) is the pair
(y1, a) of the specification's reciprocal square root, worth y1 * 2^(a - 33).
Complex values have I and Q computed with the same rule, and conj negates Q.
Only the lower triangle (i > k) of the equilibrated matrix and of the factor
is used. G[i][k] for i > k is the conjugate of G[k][i], the entry that the
selector passes in the upper triangle.

Noise register
--------------

NOISE0 and NOISE1 hold N, an unsigned 32-bit value. The noise power is
sigma^2 = N * 2^38 in units of the squared raw channel x of the rebuild (the
exact product of coefficient and beam entry). Member k gets the diagonal load

    load_k = min(2^18 - 1, N >> (2 s_k - 18))

in quarter LSBs of the stored correlation. The shift is a left shift for
s_k < 9, so N is referred to a channel exponent of 9. With N = 0 every load is
zero and the regularized step below is skipped. A load that reaches the
limit is held there. That happens when N >= 2^(2 s_k), so first for the
members with the smallest exponents, and such a member's weights and gain
then no longer follow the floating-point regularized solution.

Steps
-----

1. Loaded diagonal and equilibration. For each member k::

       P_k        = 4 G[k][k] + 2 + load_k
       (y_k, a_k) = rsqrt(P_k)
       T[k][k]    = (P_k * ((y_k * y_k) >> 17)) >> (32 - 2 a_k)

   and for i > k::

       yy         = (y_i * y_k) >> 17
       T[i][k]    = sat18((G[i][k] * yy) >> (30 - a_i - a_k))

   T is the equilibrated matrix in Q.17. Its diagonal is close to 2^17 and
   is only ever added, never multiplied. The 2 in P_k puts back the half LSB
   that the floor of the correlation store removes on average. A chosen
   member has G[k][k] >= 1, so a_k lies in 7 to 15 and both shifts are
   non-negative.

2. Cholesky factor L (Q.17) with inverse pivots. For k = 0 to K - 1::

       d_k        = (T[k][k] << 17) - sum over j < k of (re(L[k][j])^2 + im(L[k][j])^2)
       (u_k, b_k) = rsqrt(max(d_k, 1))

   and for i > k::

       num        = (T[i][k] << 17) - sum over j < k of L[i][j] * conj(L[k][j])
       L[i][k]    = sat18((num * u_k) >> (33 - b_k))

   The pivot d_k is the fraction of member k's energy left after the earlier
   members, in Q.34. The order is the selector's order, so these are the
   residuals that the growth floor tested, and the inverse pivot
   1/sqrt(d_k) = u_k * 2^(b_k - 16) is bounded by the floor.

3. Inverse M = L^-1 (Q.14, lower triangular). For k = 0 to K - 1::

       M[k][k]    = sat18(u_k >> (2 - b_k))

   and for i = k + 1 to K - 1 in increasing order::

       acc        = sum over j = k to i - 1 of L[i][j] * M[j][k]
       t          = u_i * (acc >> 17)
       M[i][k]    = sat18((-t) >> (16 - b_i))

   The product is negated before the shift, so that the floor applies to the
   negated value. M holds values up to 8, so a pivot below 1/64 saturates
   M[k][k]. The growth floor must therefore be at least 1/64 (F >= 1,024)
   for the solver to follow the floating-point weights.

4. Unit columns of the inverse (Q.17). For each column k::

       c_k        = sum over i >= k of (re(M[i][k])^2 + im(M[i][k])^2)
       (v_k, e_k) = rsqrt(c_k)
       U[i][k]    = sat18((M[i][k] * v_k) >> (16 - e_k))      for i >= k

   c_k is the squared column norm of the inverse (Q.28), which equals the
   diagonal entry of the inverse of T. Because M[k][k] is close to 1 or
   above, c_k is about 2^28 or more and the shift lies in 14 to 19.

5. Combining matrix B with one block exponent per column. For every j and
   k::

       acc[j][k]  = sum over i >= max(j, k) of conj(M[i][j]) * U[i][k]      (Q.31)

   With S_k the largest signed bit length (bitlen(x XOR (x >> 63)), as in
   the rebuild) over the I and Q components of column k, beta_k =
   max(0, S_k - 17) and::

       B[j][k]    = sat18(acc[j][k] >> beta_k)

   Column k of B, times 2^(beta_k - 31), is the normalized zero-forcing
   column in the equilibrated space. Its diagonal entry is the column norm of
   the inverse and at least about 1, so beta_k is at least 14.

6. Regularized normalization, only when N is nonzero. With the unloaded
   inverse the columns of B already have unit norm. With a load, column k is
   scaled by kappa_k = 1 / sqrt(1 - sum over j of lambda_j abs(B[j][k])^2),
   where lambda_j is member j's load as a fraction of its loaded diagonal::

       lambda_j   = (load_j * ((y_j * y_j) >> 17)) >> (32 - 2 a_j)             (Q.17)
       q_k        = 2^34 - ((sum over j of lambda_j * (re(B[j][k])^2 + im(B[j][k])^2)) >> (45 - 2 beta_k))
       (kappa_k, f_k) = rsqrt(max(q_k, 1))
       B[j][k]    = sat18((B[j][k] * kappa_k) >> 17)                              for every j
       gamma_k    = f_k + 1

   The scaling keeps B within 18 bits and gamma_k carries the rest of kappa_k
   into the final shift. With N = 0, gamma_k = 0.

7. Combining coefficients for the stored channels. With alpha = max over k
   of a_k, for every j and k::

       C[j][k]    = sat18((B[j][k] * y_j) >> (17 + alpha - a_j))

   alpha is one block exponent for the whole problem. It keeps C within 18
   bits for the member with the smallest loaded diagonal, and members with
   larger diagonals lose a few bits of C that their larger channels make up.

8. Expansion. For port n = 0 to 31 and layer k < K::

       acc        = sum over j of conj(h_j[n]) * C[j][k]
       W[n][k]    = sat16(acc >> (42 - alpha - beta_k - gamma_k))

   on each component, with a negative shift taken as a left shift. The
   scale is 2^15 for a unit column norm. Layers at and above K are zero.

Gain word
---------

The gain of layer k is 1 / sqrt(A_kk), where A is the inverse of the members'
true correlation matrix in units of the raw channel x (with the load
included when N is nonzero, as the reciprocal column norm of the
unnormalized regularized weights). With N = 0 it is the amplitude that member
k receives from a unit-norm layer k, in LSBs of x. The solver forms it from
the loaded diagonal, the column norm and the exponent::

    g1       = (P_k * y_k) >> (33 - 2 a_k)          (sqrt(P_k) * 2^a_k, 17 bits)
    g2       = (g1 * v_k) >> 16
    E        = 7 + s_k - a_k + e_k

and when N is nonzero ``g2 = (g2 * kappa_k) >> 17`` and ``E = E + 1 + f_k``.
With n = bitlen(g2), the mantissa is g2 >> (n - 16) (or g2 << (16 - n) when
n < 16) and the exponent is E + n - 16. The gain is mantissa * 2^exponent.

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:24    reserved, zero
23:16    exponent, signed
15:0     mantissa, unsigned, bit 15 set
=======  ===============================================================

An unused layer has the gain word 0. In the decisions frame the word is sent
big-endian like every other field.

Widths and multipliers
----------------------

All products fit one MULT18X18D except the four below, which are split
into 18 x 18 pieces. No rsqrt result exceeds 131,060, so y, u, v, kappa
and yy fit 17 unsigned bits, and lambda is at most about 2^17. These take
the multiplier's unsigned operand mode. The stored
channels and C are signed 17 and 18 bits, so the expansion runs at one
complex multiply-accumulate per cycle on four multipliers.

=====================  ======================  ==============  ==========
Step                   Product                 Operands        Result
=====================  ======================  ==============  ==========
2, Cholesky scaling    num * u_k               39 x 18 u       56 bits
3, inverse scaling     u_i * (acc >> 17)       18 u x 22       39 bits
6, regularized sum     lambda_j * abs(B)^2     18 u x 35 u     53 bits
1 and gain             P_k * yy, P_k * y_k     19 u x 18 u     37 bits
=====================  ======================  ==============  ==========

The sums are exact and stay within these widths:

=====================  ======================  ==========
Sum                    Terms                   Width
=====================  ======================  ==========
2, factor num          L * conj(L), up to 7    39 bits
2, pivot d_k           abs(L)^2, up to 7       36 bits
3, inverse acc         L * M, up to 7          39 bits
5, combining acc       conj(M) * U, up to 8    39 bits
8, expansion acc       conj(h) * C, up to 8    38 bits
=====================  ======================  ==========

The model asserts these bounds on every problem it runs.

Cycle count
-----------

For K = 8 the work is about 2,050 complex multiply-accumulates in the
expansion, 84 in the factor, 84 in the inverse, 204 in the combining matrix
and some 200 real products of scaling, with 24 reciprocal square roots. The
eight pivot square roots lie on the dependency chain of the factor. At one
complex multiply-accumulate per cycle the problem takes about 2,900 cycles of
dp_clk. The regularized step adds about 64 complex magnitudes, eight square
roots off the chain and 64 scalings, roughly 180 cycles.

Reciprocal square root seeds
----------------------------

The 96 seeds are written by ``python3 model/gen_tables.py`` into
``rtl/rsqrt_seed.mem``, one five-digit hex value per line after a comment
line, in the form that ``$readmemh`` reads.
