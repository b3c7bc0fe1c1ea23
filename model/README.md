# Lane model

Python 3.11 with NumPy. `fixed.py` is the bit-exact definition of the lane
arithmetic (rebuild, correlation, rsqrt, selector, solver), `floating.py` its
floating-point twin, `drops.py` the shared random drops and `metrics.py` the
quality figures. The unit tests run with `python3 -m pytest tests/model -q`.

| Command | Result |
|---|---|
| `python3 model/gen_tables.py` | rewrites `rtl/rsqrt_seed.mem` |
| `python3 model/quality.py` | full-load quality run, prints the figures |
| `python3 model/cases.py` | rewrites the committed cases in `tests/cases/` |
