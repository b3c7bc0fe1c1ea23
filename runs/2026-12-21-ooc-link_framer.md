# Out-of-context run of link_framer, 2026-12-21

The framer runs on sclk at 125 MHz, so its out-of-context target is 167 MHz.
It misses that target at 152.3 MHz (156.2 MHz at best). Its write port on
dp_clk was run at the same 167 MHz and passes with room to spare.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit b74c81a
(rtl/mimo_pkg.sv, rtl/common/ram_sdp.sv, rtl/link/link_framer.sv), and of
commit 425221a for the earlier rows of the table below.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/link/link_framer.sv --top link_framer; \
          synth_ecp5 -nowidelut -top link_framer -json build/timing/ooc/link_framer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/timing/ooc/link_framer.json \
             --placer static --threads 1 --freq 167 --seed 1 --report build/timing/ooc/link_framer_report.json \
             --log build/timing/ooc/link_framer_nextpnr.log
```

## Results

| Resource | Used |
|---|---|
| LUT4 | 1,708 (1,670 logic, 38 carry) |
| FF | 1,365 |
| DP16KD | 14 |
| MULT18X18D | 0 |

```
Info: Max frequency for clock 'dp_clk': 222.12 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock   'sclk': 152.30 MHz (FAIL at 167.00 MHz)
```

The worst path is the EBR's own read output into the first fabric register,
with no logic in between:

```
Info:   clk-to-q  5.05  5.05 Source gen_buffer[1].gen_bank[3].bank.memory.0.0.DOB6
Info:    routing  1.52  6.57 Net gen_buffer[1].gen_bank[3].bank.read_word[24] (60,46) -> (60,31)
Info:                          Sink gen_buffer[1].gen_bank[3].bank.rd_data_TRELLIS_FF_Q_24.M
```

About 25 endpoints have negative slack and all of them are such EBR outputs.
The bank select, the CRC and the state machine pass.

## Cause and attempts

Yosys maps ram_sdp onto DP16KD with REGMODE NOREG, since its EBR library has
no output register option. ram_sdp's OUTPUT_REGISTER then becomes a fabric
flop, and nextpnr gives the NOREG read a clock-to-output of 5.05 ns out of the
5.99 ns period, which leaves under 1 ns for one hop of routing. Even with the
register in the next tile (run of 425221a) the route took 1.36 ns.

| Attempt | sclk Fmax |
|---|---|
| EBR, ram_sdp output register, bank select, register (425221a, default threads) | 154.66 MHz |
| the same, `--threads 1` | 156.20 MHz |
| a second fabric register with no other load after the output register | 152.02 MHz |
| commit b74c81a, ready from a flop and the selects in generate blocks | 152.30 MHz |

The second register did not help, because the first one still had to be
reached from the EBR pins, and it cost 448 flops, so it was taken out. In a
separate test design in the build folder, a DP16KD instantiated with
REGMODE_B = "OUTREG" showed a clock-to-output of 0.84 ns and reached
545 MHz into a fabric register. The framer would close with such a read
port, but that needs a ram_sdp variant that instantiates DP16KD directly, and
DP16KD is not among the blackboxes that read_slang is given (cells_bb.v), so
it was not done here. The miss stays open with 156.2 MHz as its best figure,
which is 25 % above the 125 MHz clock rather than the third that is asked.
The spread between runs of the same logic (152 to 156 MHz) is the placement
of these first registers.

Not run: other seeds, the heap placer, and a run with the framer placed next
to its bank inside the full design.
