# Out-of-context run of link_framer, 2026-12-21

The framer runs on sclk at 125 MHz, so its out-of-context target is 167 MHz.
With its weight buffers in ebr_sdp, which turns on the EBR output register,
it reaches 178.7 MHz on seed 1 and 171.5 and 188.1 MHz on seeds 2 and 3.
With ram_sdp it missed the target at 152.3 to 156.2 MHz, and at 153.3 MHz on
commit 4620468 just before the change. The write port on dp_clk passes in every run.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. The ebr_sdp rows ran on
the files of commit eb11326 (rtl/mimo_pkg.sv, rtl/common/ebr_sdp.sv,
rtl/link/link_framer.sv). The ram_sdp comparison ran on commit 4620468, and
the earlier attempts on commits 425221a and b74c81a.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ebr_sdp.sv rtl/link/link_framer.sv \
          -v /usr/local/share/yosys/ecp5/cells_sim.v --allow-lib-module-redef \
          -I /usr/local/share/yosys/ecp5 --top link_framer; \
          synth_ecp5 -nowidelut -top link_framer -json build/ebr/ooc/final.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/ebr/ooc/final.json \
             --placer static --threads 1 --freq 167 --seed 1 --report build/ebr/ooc/final_report.json \
             --log build/ebr/ooc/final_nextpnr.log
```

Seeds 2 and 3 used `--seed 2` and `--seed 3`. The ram_sdp run read
rtl/common/ram_sdp.sv in place of ebr_sdp.sv and cells_sim.v. cells_sim.v is
read only for the declaration of DP16KD, which cells_bb.v lacks.

## Results

| Resource | ram_sdp (4620468) | ebr_sdp |
|---|---|---|
| LUT4 (synthesis) | 1,670 | 1,686 |
| CCU2C | 19 | 19 |
| TRELLIS_COMB (nextpnr) | 1,722 | 1,738 |
| TRELLIS_FF | 1,365 | 917 |
| DP16KD | 14 | 14 |
| MULT18X18D | 0 | 0 |

| Version | Seed | sclk Fmax | dp_clk Fmax | Worst sclk path |
|---|---|---|---|---|
| ram_sdp (4620468) | 1 | 153.26 MHz (fail) | 249.88 MHz | EBR read (5.05 ns) into the fabric output register, 6.53 ns |
| ebr_sdp | 1 | 178.73 MHz | 235.57 MHz | CRC register through five LUTs into the CRC register, 5.59 ns |
| ebr_sdp | 2 | 171.50 MHz | 281.69 MHz | command_ready through the command take into a frame register, 5.83 ns |
| ebr_sdp | 3 | 188.08 MHz | 238.21 MHz | CRC update, 5.32 ns |

```
Info:   clk-to-q  0.46  0.46 Source crc_high_last_LUT4_B_Z_LUT4_Z_3_D_LUT4_Z_C_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  5.47 Source crc_high_last_LUT4_B_Z_LUT4_Z_11_C_LUT4_B_Z_LUT4_D_Z_LUT4_Z_8.F
Info:      setup  0.00  5.59 Source crc_high_last_LUT4_B_Z_LUT4_Z_8_C_TRELLIS_FF_Q.DI
Info: 1.50 ns logic, 4.09 ns routing
Info: Max frequency for clock   'sclk': 178.73 MHz (PASS at 167.00 MHz)
```

No EBR path is among the worst any more. A separate run of one ebr_sdp
block read straight into a fabric register, one half at a time, showed the
read word leaving with 0.86 ns (DOA) and 0.84 ns (DOB) clock-to-output,
both timed on the read clock.

## Cause and fix

Yosys maps ram_sdp onto DP16KD with REGMODE NOREG, since its EBR library has
no output register option. ram_sdp's OUTPUT_REGISTER then becomes a fabric
flop, and nextpnr gives the NOREG read a clock-to-output of 5.05 ns out of the
5.99 ns period, which leaves under 1 ns for one hop of routing. About 25
endpoints had negative slack, all of them such EBR outputs.

| Attempt | sclk Fmax |
|---|---|
| EBR, ram_sdp output register, bank select, register (425221a, default threads) | 154.66 MHz |
| the same, `--threads 1` | 156.20 MHz |
| a second fabric register with no other load after the output register | 152.02 MHz |
| commit b74c81a, ready from a flop and the selects in generate blocks | 152.30 MHz |
| ram_sdp on commit 4620468 | 153.26 MHz |
| ebr_sdp, DP16KD instantiated with the output register on (eb11326) | 178.73 MHz |

The second fabric register did not help, because the first one still had to
be reached from the EBR pins. ebr_sdp instantiates DP16KD with REGMODE_A and
REGMODE_B set to OUTREG, since in the 36-bit mode each half of the word
leaves through its own port's register. Its read latency of two cycles
equals that of ram_sdp with OUTPUT_REGISTER = 1, so the framer only changed
the cell's name. The 448 flip-flops of the fabric output registers are gone.
The framer smoke test and its --bad mode pass and fail as before, and the
capture of 7,828 link words is the same file with ram_sdp and with ebr_sdp.

The full-design lint, synthesis and top-level testbench do not yet accept
the framer with ebr_sdp. Lint and synthesis read only cells_bb.v, which has
no DP16KD, and the top-level testbench reads cells_sim.v, whose empty DP16KD
comes before the model and is the one Verilator keeps. The short top-level
case then fails on the slot frames of both links (335 passed, 4 failed).
With cells_sim.v added to read_slang (with --allow-lib-module-redef) the top
level elaborates with 28 DP16KD in the framers, and with the models read
before cells_sim.v the short case passes (339 passed, 0 failed). Both were
run on a copy of commit e060b42 with this commit's files, in the build
folder.

Not run: the heap placer, and a run with the framer placed next to its bank
inside the full design.
