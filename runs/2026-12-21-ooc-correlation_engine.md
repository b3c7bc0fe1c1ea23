# Out-of-context run of correlation_engine and its stores, 2026-12-21

The engine and both of its stores run on dp_clk at 93.75 MHz, so the target
is 125 MHz, and the matrix store's read side runs on sel_clk (target
100 MHz). On commit 6438c72 the engine reaches 130.1, 147.8 and 151.9 MHz
on seeds 1 to 3. The same logic one commit earlier (a6667cc) reached 150.9,
153.8 and 152.6 MHz, and the first version (commit 01577f6) 129.7, 146.5
and 151.5 MHz. The channel store
reaches 154.2 MHz and the matrix store 133.8 MHz on sel_clk and 230.9 MHz on
dp_clk, both on commit 01577f6, and neither has changed since.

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
| correlation_engine | 582 | 548 | 1,840 | 3,367 | 0 | 12 |
| channel_store | 671 | 0 | 673 | 759 | 8 | 0 |
| matrix_store | 253 | 0 | 255 | 157 | 6 | 0 |

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| correlation_engine | 1 | 130.06 MHz | b_sum register, multiplier, product register, 7.69 ns |
| correlation_engine | 2 | 147.84 MHz | operand register, multiplier, product register |
| correlation_engine | 3 | 151.86 MHz | operand register, multiplier, product register |
| channel_store | 1 | 154.18 MHz | EBR read into its output register, 6.49 ns |
| matrix_store, sel_clk | 1 | 133.78 MHz | EBR read through the three-block select into the output register, 7.47 ns |
| matrix_store, dp_clk | 1 | 230.89 MHz | selector reset synchronizer enable, 4.33 ns |

Seed 1 of the engine:

```
Info:   clk-to-q  0.46  0.46 Source b_sum[3]_TRELLIS_FF_Q.Q
Info:    routing  2.53  2.99 Net b_sum[3][0] (44,35) -> (53,58)
Info:      logic  3.50  6.49 Source a_re[3]_MULT18X18D_B9.P30
Info:    routing  1.20  7.69 Net a_re[3]_MULT18X18D_B9_P9[30] (53,58) -> (52,57)
Info: 3.96 ns logic, 3.73 ns routing
```

## Cause and fixes

Every worst path of the engine runs through a multiplier. Yosys 0.69 maps a
product onto MULT18X18D without its input and output registers (the
REG_INPUT and REG_OUTPUT parameters stay NONE), so the registered operands
and products are fabric flip-flops. In the first version the product
register also fed the term subtractors, and on seed 1 the placer put the
operand register 23 rows away from its multiplier:

```
Info:   clk-to-q  0.46  0.46 Source b_sum[0]_TRELLIS_FF_Q.Q
Info:    routing  2.09  2.55 Net b_sum[0][0] (54,57) -> (54,34)
Info:      logic  3.50  6.04 Source a_re[0]_MULT18X18D_B9.P5
Info:    routing  1.67  7.71 Net a_re[0]_MULT18X18D_B9_P9[5] (54,34) -> (53,50)
Info: 3.96 ns logic, 3.75 ns routing
```

| Version | Seed 1 | Seed 2 | Seed 3 | FF |
|---|---|---|---|---|
| stream register, operands, one product register (01577f6) | 129.70 MHz | 146.50 MHz | 151.47 MHz | 3,088 |
| operands straight from the store's output registers, second product register (a6667cc) | 150.85 MHz | 153.78 MHz | 152.58 MHz | 3,367 |
| the same, with the idle state's next state written as if and else for Icarus (6438c72) | 130.06 MHz | 147.84 MHz | 151.86 MHz | 3,367 |

The second version takes the stream word from the channel store's output
register without a register of its own and spends that cycle on a second
product register, which only the multiplier feeds. The path from the
store's output register through its half select, the diagonal select and
the pre-adders now crosses the two modules, so we also placed the channel
store and the engine together, with a wrapper in the build folder that only
connects them and brings the other ports out (same commands, top
engine_with_store). It reached 148.13 and 147.04 MHz on seeds 1 and 2, again
limited by a multiplier path (6.75 ns), so the crossing path has more
slack. The engine keeps its
8 n (n + 1) / 2 + 11 cycles, and the unit testbench and the smoke test
still match the model. The last change left the logic as it was and still
moved seed 1 by 21 MHz, so on seed 1 the placement, not the logic, decides
whether the operand register lands next to its multiplier. The output side
is now short on every seed. A copy register on the operand side as well
would take one more cycle per problem, and the unit testbench of
tests/unit/correlation_engine holds the 11 cycles exact, so that change is
left for when the full die needs it. The heap placer on seed 1 gave 147.86 MHz for the
first version and was not run on the second.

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

## Row RAM, 2026-12-22

The full image filled 93 % of the slices in placement, and the engine's row
registers (`row_word`, 4 banks x 8 words x 34 bits) were its largest
structure of flip-flops alone. Each bank's row only rotates, one word per
cycle of `tag_valid[1]`, so it became a 16 x 34-bit memory with an
asynchronous read at a head pointer and a write eight words ahead of it.
Yosys maps each bank onto nine TRELLIS_DPR16X4. Because the write address
is the read address with its top bit inverted, the two never meet and the
head is read exactly where the last register stood, in the same cycle. The
pointer advances on `tag_valid[1]` like the old shift, and it is reset only
for four-state runs, since every diagonal rewrites the whole row.

The same commands as above were run into build/rings/ on commit 5545782
(before) and on commit 2238fcf (after). The packed
figures are from `nextpnr-ecp5 --pack-only`.

| Figure | Before | After |
|---|---|---|
| LUT4 | 582 | 583 |
| CCU2C | 548 | 548 |
| TRELLIS_FF | 3,367 | 2,283 |
| TRELLIS_DPR16X4 | 0 | 36 |
| packed TRELLIS_COMB | 1,840 | 2,057 |
| packed TRELLIS_FF | 3,367 | 2,283 |
| packed TRELLIS_RAMW | 0 | 36 |
| Fmax, seed 1 | 130.06 MHz | 149.66 MHz |
| Fmax, seed 2 | 147.84 MHz | 148.08 MHz |
| Fmax, seed 3 | 151.86 MHz | 151.19 MHz |

The row now costs 36 DPR16X4, which nextpnr counts as 216 TRELLIS_COMB and
36 TRELLIS_RAMW, in place of 1,088 flip-flops. Every worst path after the
change is still an operand register through a multiplier into its product
register (b_sum or a_sum, 6.61 to 6.75 ns), none of them through the row
RAM. The seed 1 gain is placement spread of the kind described above, not a
faster path. The before figures match the earlier runs of 6438c72 exactly.

| Run | Result |
|---|---|
| `tests/unit/run.sh correlation_engine` | 17 passed, 0 failed, output identical to the run before the change |
| the same, head read at pointer + 1 (copy in the build folder) | 2 passed, 15 failed |
| the same, pointer reset to 1 instead of 0 (copy in the build folder) | 17 passed, 0 failed |
| `tests/unit/channel_rebuild_smoke/run.sh` | 17 passed, 0 failed, identical |
| `tests/top/run.sh short` | 356 passed, 0 failed |
| `make lint` | no warning |

The reset value of the pointer makes no difference, as expected, while a
head one word off fails 15 of 17 checks. Simulation cannot show the
hazard that the offset write avoids, since a model reads the old word even
at the address being written. A slice count of the placed unit and the
full image's placement were not run.

## Products in the multiplier blocks, 2026-12-22

The full image filled 93 % of the slices in placement, and every multiplier
of the engine still had its operand, product and late product registers in
the fabric, about 315 flip-flops per bank. Yosys 0.69 leaves the registers
of MULT18X18D unused when it maps a `*`, so the products now go through
rtl/common/mult18.sv, which instantiates the block directly under
`SYNTHESIS` (defined by read_slang, not by Verilator) and is plain
registered logic otherwise. Its STAGES parameter picks the output register
alone, the pipeline and output registers, or those and the input registers.

We first put all three stages into the block (STAGES 3, uncommitted). That
saves 1,260 flip-flops, but it missed 125 MHz on seed 2. The operand
register no longer breaks the path from the head pointer through the row
RAM, the operand select and the pre-adder's carry chain, and that path now
ends at the block's input pins, which sit in a fixed row away from the
logic:

```
Info:   clk-to-q  0.46  0.46 Source head_pointer_TRELLIS_FF_Q_2.Q
Info:    routing  1.47  1.93 Net head_pointer[3] (66,43) -> (52,43)
Info:      logic  0.21  2.13 Source row_bank[2].row_word.0.1$DPRAM_COMB1.F
Info:    routing  0.80  2.94 Net row_bank[2].row_word.0.1_DO_1[0] (52,43) -> (52,41)
Info:      logic  0.21  3.15 Source multipliers[2].a_im_LUT4_Z_11.F
Info:    routing  2.10  5.25 Net operand[39] (52,41) -> (50,57)
...
Info:    routing  1.85  8.16 Net multipliers[2].a_sum[15] (52,57) -> (69,58)
Info:      setup  0.06  8.23 Source multipliers[2].common_multiplier.multiplier.B15
Info: 2.00 ns logic, 6.22 ns routing
```

The committed engine (71bcf97) keeps the six operand registers per bank in
the fabric, next to their pre-adders, and uses STAGES 2, so the product and
late product registers are the block's pipeline and output registers. This
saves 840 flip-flops per engine and 3,360 in the image. The cycle count,
ports and results are unchanged. In the first attempt the block's unused
shift inputs, clocks, enables and resets were tied to constants, and
nextpnr could not route its ground net ("Failed to find a route for arc
355 of net $PACKER_GND_NET"). They are now left open, as Yosys leaves them
on the blocks it infers. Which pin could not be reached was not traced.

The commands are those above with `rtl/common/mult18.sv` and
`-v /usr/local/share/yosys/ecp5/cells_bb.v --allow-lib-module-redef` added
to read_slang, run into build/dsp/ on commit 758cd68 (before) and on
71bcf97 (after). The placed after netlist is cell for cell the one that
71bcf97 gives.

| Figure | Before | All three stages (not kept) | After |
|---|---|---|---|
| LUT4 | 583 | 584 | 589 |
| CCU2C | 548 | 548 | 548 |
| TRELLIS_FF | 2,283 | 1,023 | 1,443 |
| packed TRELLIS_COMB | 2,057 | 2,058 | 2,063 |
| MULT18X18D | 12 | 12 | 12 |
| Fmax, seed 1 | 149.66 MHz | 134.88 MHz | 161.84 MHz |
| Fmax, seed 2 | 148.08 MHz | 121.58 MHz, fails | 159.13 MHz |
| Fmax, seed 3 | 151.19 MHz | 142.78 MHz | 164.12 MHz |

Every worst path after the change is the head pointer through the row RAM,
the operand select and the pre-adder into an a_sum register (6.09 to 6.28
ns), and none of them runs through a multiplier. nextpnr 0.11.1 carries
timing cases for the block with no registers, input, pipeline, output or
all registers, and we did not check in its source which case it applies to
the pipeline and output registers together.

| Run | Result |
|---|---|
| `tests/unit/run.sh correlation_engine` | 17 passed, 0 failed, output identical to 758cd68 |
| `tests/unit/netlist/run.sh correlation_engine` (`make netlist-correlation`) | correlation_engine netlist: 17 passed, 0 failed, output identical to the RTL run |
| the same with `--short-pipeline` | correlation_engine netlist: 1 passed, 16 failed |
| the same two on the all-three-stages version | 17 passed, 0 failed and 1 passed, 16 failed |
| `tests/unit/channel_rebuild_smoke/run.sh` | channel_rebuild_smoke: 17 passed, 0 failed |
| `tests/top/run.sh short` | top_short: 356 passed, 0 failed |
| `make lint` | no warning |
| `make synth` (check_synth) on 758cd68 | LUT4 40106, TRELLIS_FF 45000, DP16KD 173, MULT18X18D 96, passes |
| `make synth` (check_synth) with the engine and rebuild changes | LUT4 40125, TRELLIS_FF 40848, DP16KD 173, MULT18X18D 96, passes |
| check_synth on the engine alone, `--multipliers 12` | LUT4 589, TRELLIS_FF 1443, MULT18X18D 12, passes |

The netlist run synthesizes the engine alone with synth_ecp5, writes it with
write_verilog and runs the unit testbench on it in Verilator, with
cells_sim.v read in place and tests/unit/models/MULT18X18D.sv for the
multiplier, which cells_sim.v does not model. That model is our own reading
of the block's registers and covers only the modes that mult18 uses. Its
`MULT18X18D_SHORT_PIPELINE` define drops one register, and the run then
fails as it should. The run takes about 50 s on two cores, so it is part of
`make test`. check_synth needed no change, since the instantiated blocks
are counted as MULT18X18D like the inferred ones. The image loses 4,152
flip-flops, exactly four engines' 840 and four rebuilds' 198.

Not run: the full image's placement with this change, a slice count of the
placed engine, and the engine placed with its channel store (the path from
the store's output register to the operand registers is as before). The
model's reading of the block was not compared with the vendor's own
simulation library, which is not installed.
