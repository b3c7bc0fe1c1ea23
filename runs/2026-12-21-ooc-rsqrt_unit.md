# Out-of-context run of rsqrt_unit, 2026-12-21

rsqrt_unit runs on sel_clk in the selector, so its target is 100 MHz. At its
default WIDTH of 40 it reaches 131.5 MHz on seed 1, which would also meet the
125 MHz of a dp_clk unit.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit f4647a6
(rtl/lane/rsqrt_unit.sv, seed table rtl/rsqrt_seed.mem read at synthesis).

## Commands

```
yosys -p "read_slang rtl/lane/rsqrt_unit.sv --top rsqrt_unit; \
          synth_ecp5 -nowidelut -top rsqrt_unit -json build/selector/rsqrt/rsqrt_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/selector/rsqrt/rsqrt_unit.json \
             --placer static --threads 1 --freq 100 --seed 1 --report build/selector/rsqrt/report.json \
             --log build/selector/rsqrt/nextpnr40.log
```

## Results

| Resource | Used |
|---|---|
| LUT4 (synthesis) | 399, plus 31 CCU2C |
| TRELLIS_COMB (nextpnr) | 479 |
| TRELLIS_FF | 189 |
| DP16KD | 1 (seed table) |
| MULT18X18D | 1 |

```
Info: Max frequency for clock 'clk': 131.53 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  4.85  4.85 Source seed.0.0.DOA0
Info:      setup  0.00  7.60 Source y1_TRELLIS_FF_Q_16.DI
Info: 6.08 ns logic, 1.52 ns routing
```

The worst path is the seed EBR's unregistered read output (4.85 ns) into
the final adder y0 + ((y0 (h - 2^17)) >> 17). Without the rom_style
attribute Yosys put the table into about 180 LUTs instead of the DP16KD. An
earlier version at WIDTH 25 reached 130.6 MHz with the same worst path.

Not run: other seeds, and the unit at 125 MHz on its own.
