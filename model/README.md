# Lane model

Python 3.11 with NumPy. `fixed.py` is the bit-exact definition of the lane
arithmetic (rebuild, correlation, rsqrt, selector, solver), `floating.py` its
floating-point twin, `drops.py` the shared random drops and `metrics.py` the
quality figures. The fixed path uses Python integers and NumPy int64 arrays
whose widths are asserted at every step, so it never rounds or wraps.

| Command | Result |
|---|---|
| `python3 -m pytest tests/model -q` | unit tests, a few seconds |
| `python3 model/gen_tables.py` | rewrites `rtl/rsqrt_seed.mem` |
| `python3 model/quality.py` | full-load quality run, about a minute on two cores |
| `python3 model/cases.py` | rewrites the committed cases in `tests/cases/` |
| `make -C model cases-long` | adds a 20-slot full-load case under `build/model/cases` |

## Drops

Each carrier of a slot has 48 users placed in a 120 degree sector at
log-uniform distances from 20 m to 500 m, with a path-loss exponent of 3.5
and 4 dB of log-normal shadowing, so one carrier spans about 50 dB of power.
The array is a 16-element half-wavelength ULA with two polarizations (ports
0 to 15 and 16 to 31). Every user sees three clusters of six rays, 15 degrees
of cluster spread, a 300 ns delay spread over the 14 subbands of 20 MHz and
8 dB of cross-polar isolation.

The codebook is the 16-port DFT beam set oversampled eight times (beam b
points at sin(theta) = (b - 64) / 64), each entry rounded at 2^15 / 4, so a
beam has unit norm at 2^15. The DU picks, per user, the rotated orthogonal
set of 16 beams that holds the most wideband power and then its four
strongest beams, and sends the projections onto them per subband and
polarization. One scale per carrier brings the largest coefficient to
24,000, so weak users keep small coefficients. Priorities are uniform in 1
to 65,535 with a tenth of them zero. A slot is reproducible from its seed.
