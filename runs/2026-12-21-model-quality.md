# Model quality run, 2026-12-21

The run compares the bit-exact fixed-point lane model with its
floating-point twin on random full-load drops. Both models take the same
quantized coefficients and codebook from `model/drops.py`. The twin rebuilds
the channels exactly, grows the group with the same greedy rule in float64
(priority times true residual energy, the same floor rule, ties to the lowest
index) and solves per-layer normalized zero-forcing on the true channels.

Command, on commit 35a3f81, two worker processes:

    python3 model/quality.py

That is 360 slot drops (seeds 1000 to 1359), 2 carriers x 14 subbands, 48
candidates per carrier, 10,080 subband problems, growth floor F = 1024
(1/64) and N = 0. It took 58 s.

## Statistics

Groups are counted equal only when the fixed and float members match in
order of choice. Leakage is measured with the fixed weights, dequantized at
2^15 = 1, on the twin's true channels of the fixed group. The bar statistic
is taken at each member i: the strongest other layer received by member i,
relative to the power member i receives from its own layer i, in dB. One
value per member, 80,640 in all. We also give the transmit-side figure, per
layer k the strongest other member's power from layer k relative to member
k's. It is not the bar, because near-far spread scales it by the members'
power ratio, which the victim's own wanted signal carries as well.

## Results

| Figure | Value | Bar |
|---|---|---|
| power spread per carrier drop | min 41.7 dB, median 53.4 dB | at least 40 dB |
| groups equal to float, in order | 10,064 of 10,080 (99.84 %) | 99 %, met |
| groups equal as sets | 99.96 % | |
| leakage at member, mean / p99 / worst | -70.7 / -61.8 / -51.0 dB | -30 dB, met |
| leakage from layer, mean / p99 / worst | -67.0 / -50.4 / -34.7 dB | |
| column norm of fixed weights | 0.99764 to 1.00213, rms deviation 1.3e-4 | |
| weights against float ZF on the same group | worst component error 1.3e-3 | |
| gains against float on the same group | worst relative error 2.3e-3 | |
| saturated inverse entries or weights | 0 | |
| layers per problem | 8 in every problem | |

All 16 problems whose groups differ diverge at a near tie. Re-scoring the
two winners of the first differing iteration in float64 gives relative score
gaps of 1.8e-5 to 6.0e-4, which is the resolution of the Q.8 residuals and
the 24-bit score mantissa. No growth stopped on the floor in this run,
because the greedy rule at 48 candidates keeps every pivot well above 1/64.

## Side runs

The same command with other options, 60 slots (1,680 problems) each:

| Options | Groups equal | Leakage at member, worst | Leakage from layer, worst | Weights / gains against float |
|---|---|---|---|---|
| `--candidates 12 --slots 60` | 99.88 % | -48.5 dB | -15.2 dB | 1.5e-3 / 3.0e-3 |
| `--noise 4096 --slots 60` | 100 % | not a bar | not a bar | 1.1e-3 / 1.4e-3 |
| `--noise 65536 --slots 60` (commit cfcadb3) | 100 % | not a bar | not a bar | 7.2e-3 / 0.72 |

With 12 candidates the member-side leakage keeps its margin, but the
transmit-side figure reaches -15 dB for a weak member's layer seen by a much
stronger member, as expected from the power ratio. With N = 4096 the fixed
regularized weights and gains follow the float regularized solution
W = H^H (H H^H + sigma^2 I)^-1 (sigma^2 = N x 2^38) to about 1e-3. The
leakage bar does not apply to regularized weights, which trade nulling for
noise. At N = 65536 the diagonal load of every member with a channel exponent of 8
or less reaches its 18-bit limit (the load saturates when N >= 2^(2 s)), and
the gains of such members then differ from float by up to 72 %. The load
path must be widened before regularization is used at such noise levels.

## Development history

The first solver draft scaled the combining matrix with a fixed Q.13 format
instead of a block exponent per column and took the equilibrated diagonal as
exactly one. A check of 84 problems with it gave -65.5 dB mean and -53.1 dB
worst leakage at member and column norms within 6e-4, and a single-member
test found the matched filter up to 3 LSB low. The per-column exponent, the
computed diagonal and the half-LSB correction of the diagonal are what the
full run above used. That draft was never run at full size.

## Not checked

- No RTL ran. The figures are the model's alone, and the cycle estimate of
  the solver comes from counting operations.
- The growth floor never stopped growth at full load, so the floor default
  is exercised only by unit problem 6 of `tests/cases/unit` and the unit
  tests. The solver's limit F >= 1024 follows from the Q.14 range of the
  inverse, not from a run.
- The drops use one geometric channel model (16-element half-wavelength ULA,
  two polarizations, three clusters). No measured channels were used.
- Regularized solving was compared with float at N = 4096 in this run and
  at N = 256, 4096 and 65536 on four problems in the unit tests, none of
  which has a member at the load limit.
