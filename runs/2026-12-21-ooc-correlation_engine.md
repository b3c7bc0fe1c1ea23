# Out-of-context run of correlation_engine and its stores, 2026-12-21

The engine and both of its stores run on dp_clk at 93.75 MHz, so the target
is 125 MHz, and the matrix store's read side runs on sel_clk (target
100 MHz). On commit 01577f6 the engine reaches 129.7 MHz on seed 1 and 146.5
and 151.5 MHz on seeds 2 and 3. The channel store reaches 154.2 MHz and the
matrix store 133.8 MHz on sel_clk and 230.9 MHz on dp_clk. These files have
not changed since that commit.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/lane/correlation_engine.sv --top correlation_engine; \
          synth_ecp5 -nowidelut -top correlation_engine -json build/lane/ooc/correlation_engine.json; \
          tee -q -o build/lane/ooc/correlation_engine.stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
             --json build/lane/ooc/correlation_engine.json --placer static --threads 1 --freq 125 --seed 1 \
             --report build/lane/ooc/correlation_engine.s1.report.json --log build/lane/ooc/correlation_engine.s1.log
python3 flow/check_synth.py build/lane/ooc/correlation_engine.stat.txt --multipliers 12
```

The channel store was run the same way with rtl/common/ram_sdp.sv and
rtl/lane/channel_store.sv. The matrix store reads ram_sdp, sync_bits,
pulse_cross, handshake_cross and matrix_store, and its two clocks were set
by `--pre-pack` with a two-line script in place of `--freq`:

```
ctx.addClock("dp_clk", 125)
ctx.addClock("sel_clk", 100)
```

check_synth passes for all three (12, 0 and 0 multipliers, no $mul cell).

## Results

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| correlation_engine | 580 | 548 | 1,838 | 3,088 | 0 | 12 |
| channel_store | 671 | 0 | 673 | 759 | 8 | 0 |
| matrix_store | 253 | 0 | 255 | 157 | 6 | 0 |

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| correlation_engine | 1 | 129.70 MHz | b_sum register, multiplier, product register, 7.71 ns |
| correlation_engine | 2 | 146.50 MHz | a_im register, multiplier, product register, 6.83 ns |
| correlation_engine | 3 | 151.47 MHz | a_sum register, multiplier, product register, 6.60 ns |
| channel_store | 1 | 154.18 MHz | EBR read into its output register, 6.49 ns |
| matrix_store, sel_clk | 1 | 133.78 MHz | EBR read through the three-block select into the output register, 7.47 ns |
| matrix_store, dp_clk | 1 | 230.89 MHz | selector reset synchronizer enable, 4.33 ns |

The heap placer on seed 1 gave 147.86 MHz for the engine.

Seed 1 of the engine:

```
Info:   clk-to-q  0.46  0.46 Source b_sum[0]_TRELLIS_FF_Q.Q
Info:    routing  2.09  2.55 Net b_sum[0][0] (54,57) -> (54,34)
Info:      logic  3.50  6.04 Source a_re[0]_MULT18X18D_B9.P5
Info:    routing  1.67  7.71 Net a_re[0]_MULT18X18D_B9_P9[5] (54,34) -> (53,50)
Info: 3.96 ns logic, 3.75 ns routing
```

## Cause and notes

Every worst path of the engine runs through a multiplier. Yosys 0.69 maps a
product onto MULT18X18D without its input and output registers (the
REG_INPUT and REG_OUTPUT parameters stay NONE), so the registered operands
and products are fabric flip-flops, and on seed 1 the placer put the operand
register 23 rows away from its multiplier. We kept the pipeline as it is,
because an extra register on
each side of the multipliers would change the engine's fixed 11 cycles that
the unit testbench checks, and every run meets 125 MHz. If the full die
takes the margin back, the first change is a second operand and product
register next to each multiplier (about 840 flip-flops per engine, two more
cycles per problem).

The EBR clock-to-output is 5.05 ns, since yosys leaves the block RAM without
its output register (REGMODE NOREG). The fabric register behind every store
read therefore matters, and the multipliers never see an EBR output
directly.

The channel store pays about 445 flip-flops and 310 LUTs for yosys's
read-during-write bypass of its eight same-clock ram_sdp memories. A copy of
ram_sdp with a no_rw_check attribute on its memory, made in the build folder
only, gave 361 LUT4 and 314 flip-flops. The engine never reads a half that
the rebuild writes, so the bypass is never used.

Nothing failed in these runs. Paths between clocks and from ports are not
timed out of context.
