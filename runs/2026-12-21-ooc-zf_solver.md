# Out-of-context run of zf_solver, 2026-12-21

The solver runs on dp_clk at 93.75 MHz, so its out-of-context target is
125 MHz. On commit b433a76 it reaches 128.17 MHz on seed 1, and 126.18 and
131.08 MHz on seeds 2 and 3.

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
| LUT4 (synthesis) | 3,423, plus 418 CCU2C and 73 DPR16X4 |
| TRELLIS_COMB (nextpnr) | 5,029 |
| TRELLIS_FF | 2,227 |
| DP16KD | 3 (two copies of the work memory, channels with the rsqrt seeds) |
| MULT18X18D | 4, no $mul cell left |

| Seed | Fmax |
|---|---|
| 1 | 128.17 MHz |
| 2 | 126.18 MHz |
| 3 | 131.08 MHz |

On all three seeds the worst path runs from the phase register through the
decode of the successor phase into the registered successor, which Yosys
builds partly on the flip-flop's set/reset input:

```
Info:   clk-to-q  0.46  0.46 Source phase_TRELLIS_FF_Q_4.Q
Info:      setup  0.36  7.80 Source after_phase_TRELLIS_FF_Q_1.LSR
Info: 2.27 ns logic, 5.53 ns routing
```

Seed 2's is the same path at 7.93 ns and seed 3's at 7.63 ns.

## Cause and fixes

Rows that name a commit were committed; the others are uncommitted steps
between them, each checked on the smoke test first. The 5d9c5a7 row shows how
far a netlist change that touches no logic can move seed 2.

| Version | Worst path | Fmax (seed 1) |
|---|---|---|
| first complete design (1716f71) | loop counters through the term fields and the issue gate into the read stage | 52.27 MHz |
| term registered before the memory addresses, signed size in 4-bit groups | loop control into the loop counters' enables | 86.48 MHz |
| signed size in two stages, saturation limits compared per quarter | EBR clock-to-out (4.85 ns) through the conjugate negation | 99.84 MHz |
| EBR output registers (read latency 2), exponents read when an op is generated | generator take into the op registers | 102.81 MHz |
| op queue between generator and term stage, phase limits precomputed, rsqrt normalization in two stages, registered drain flags, subtraction moved to operand A (adafd47) | phase into the op queue | 125.88 MHz |
| drained phases start settled, rsqrt front and back ends (7452d5b) | successor phase decode | 126.79 MHz, 120.50 and 122.09 MHz on seeds 2 and 3 |
| register-based op queue, resumed-phase limits registered during the drain, shift amount and limits formed a stage early (d63ff00) | successor phase decode | 131.86 MHz, 129.80 and 127.23 MHz on seeds 2 and 3 |
| comment and an unused register removed (5d9c5a7) | seed 2: generator x through the op size subtractors into the op queue | 127.32 MHz, 117.98 and 126.45 MHz on seeds 2 and 3 |
| size minus x kept in a register beside x (9540f62) | copy state into the expansion hold | 133.24 MHz, 129.77 and 126.94 MHz on seeds 2 and 3 |
| phases that only read memory results follow through the op queue behind a barrier (182575b) | successor-phase decode into its register | 127.91 MHz, 128.72 and 131.13 MHz on seeds 2 and 3 |
| reads enabled only for a term (f33aa5a), a run on the clean checkout | successor-phase decode | 119.65 MHz, 124.29 MHz on seed 2 |
| op result fields formed by the generator, registered exponent source and last-op flags, stores without the bypass (b433a76) | successor-phase decode | 128.17 MHz, 126.18 and 131.08 MHz on seeds 2 and 3 |
| column tests of the successor decode registered (not kept) | store write enable, successor-phase decode | 127.76 MHz, 126.69 and 124.97 MHz on seeds 2 and 3 |

Each change kept the smoke test (eight unit problems and sixteen generated
ones) bit-exact against the model, and from f33aa5a on a simulation with
the read-during-write collision check on all three stores stayed clean. The
pipelining added cycles: K = 8 went from 3,681 cycles in the first design to
4,227, and 7452d5b and 182575b brought it back to 3,985.

The solver uses about twice the 2,600 LUTs of the estimate. Synthesized
alone, zf_datapath takes 1,782 LUT4 and 286 CCU2C and zf_rsqrt 341 LUT4 and
35 CCU2C. A ram_sdp of the solver's shape (512 x 36, one clock, output
register, NO_READ_DURING_WRITE), synthesized alone, adds only its 36 output
flip-flops in fabric to the DP16KD; with the bypass it added 45 LUT4 and 119
flip-flops. ebr_sdp, which keeps the output register inside the DP16KD, was
not tried.

Not run: the solver placed inside a lane or the full design, and hold
analysis, which nextpnr does not report for one clock out of context.
