# Out-of-context run of zf_solver, 2026-12-21

The solver runs on dp_clk at 93.75 MHz, so its out-of-context target is
125 MHz. On commit d63ff00 it reaches 131.86 MHz on seed 1, and 129.80 and
127.23 MHz on seeds 2 and 3.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. Files:
rtl/mimo_pkg.sv, rtl/common/ram_sdp.sv, rtl/lane/zf_pkg.sv,
rtl/lane/zf_rsqrt.sv, rtl/lane/zf_datapath.sv, rtl/lane/zf_solver.sv.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/lane/zf_pkg.sv rtl/lane/zf_rsqrt.sv \
          rtl/lane/zf_datapath.sv rtl/lane/zf_solver.sv --top zf_solver; \
          synth_ecp5 -nowidelut -top zf_solver -json build/solver/ooc/zf_solver.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/solver/ooc/zf_solver.json \
             --placer static --freq 125 --seed 1 --report build/solver/ooc/report_s1.json \
             --log build/solver/ooc/np1.log
```

Seeds 2 and 3 used the same command with `--seed 2` and `--seed 3`.
`flow/check_synth.py build/solver/ooc/stat.txt --multipliers 4` passes, and
fails with `--multipliers 3`.

## Results

| Resource | Used |
|---|---|
| LUT4 (synthesis) | 3,445, plus 427 CCU2C and 73 DPR16X4 |
| TRELLIS_COMB (nextpnr) | 5,081 |
| TRELLIS_FF | 2,298 |
| DP16KD | 3 (two copies of the work memory, channels with the rsqrt seeds) |
| MULT18X18D | 4, no $mul cell left |

| Seed | Fmax |
|---|---|
| 1 | 131.86 MHz |
| 2 | 129.80 MHz |
| 3 | 127.23 MHz |

The worst path of seed 1 runs from the phase register through the successor
decode to the registered successor phase:

```
Info:   clk-to-q  0.46  0.46 Source phase_TRELLIS_FF_Q_3.Q
Info:      setup  0.36  7.58 Source after_phase_TRELLIS_FF_Q_1.LSR
Info: 2.27 ns logic, 5.31 ns routing
```

Seed 2's worst path is the operand stage, from the memory word through the
mode select and the negation of a subtracted term (7.70 ns). Seed 3's runs
from the member count into the flag that gates the squares and unit phases
(7.86 ns).

## Cause and fixes

Only the first and the last three rows were committed; the others are
uncommitted steps between them, each checked on the smoke test first.

| Version | Worst path | Fmax (seed 1) |
|---|---|---|
| first complete design (1716f71) | loop counters through the term fields and the issue gate into the read stage | 52.27 MHz |
| term registered before the memory addresses, signed size in 4-bit groups | loop control into the loop counters' enables | 86.48 MHz |
| signed size in two stages, saturation limits compared per quarter | EBR clock-to-out (4.85 ns) through the conjugate negation | 99.84 MHz |
| EBR output registers (read latency 2), exponents read when an op is generated | generator take into the op registers | 102.81 MHz |
| op queue between generator and term stage, phase limits precomputed, rsqrt normalization in two stages, registered drain flags, subtraction moved to operand A (adafd47) | phase into the op queue | 125.88 MHz |
| drained phases start settled, rsqrt front and back ends (7452d5b) | successor phase decode | 126.79 MHz, 120.50 and 122.09 MHz on seeds 2 and 3 |
| register-based op queue, resumed-phase limits registered during the drain, shift amount and limits formed a stage early (d63ff00) | successor phase decode | 131.86 MHz |

Each change kept the smoke test (eight unit problems and sixteen generated
ones) bit-exact against the model. The pipelining added cycles: K = 8
went from 3,681 cycles in the first design to 4,227, and the changes of
7452d5b brought it back to 4,037.

The solver uses about twice the 2,600 LUTs of the estimate. Synthesized
alone, zf_datapath takes 1,782 LUT4 and 286 CCU2C and zf_rsqrt 341 LUT4 and
35 CCU2C. Each of the three ram_sdp instances (512 x 36, one clock, output
register) synthesizes alone to 45 LUT4 and 119 flip-flops next to its DP16KD:
a bypass for a read of the address being written, and the output register
in fabric rather than in the DP16KD.

Not run: the solver placed inside a lane or the full design, and hold
analysis, which nextpnr does not report for one clock out of context.
