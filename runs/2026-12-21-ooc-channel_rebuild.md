# Out-of-context run of channel_rebuild and the candidate store, 2026-12-21

The rebuild runs on dp_clk at 93.75 MHz, so the target is 125 MHz. The
candidate store is written on rx_clk (125 MHz, target 167 MHz) and read on
dp_clk. On commit 9036e00 the rebuild reaches 143.9 MHz on seed 1 and 148.8
and 147.1 MHz on seeds 2 and 3. The candidate store reaches 133.2 MHz on
dp_clk and 815 MHz on rx_clk. These files have not changed since that
commit.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/lane/channel_rebuild.sv --top channel_rebuild; \
          synth_ecp5 -nowidelut -top channel_rebuild -json build/lane/ooc/channel_rebuild.json; \
          tee -q -o build/lane/ooc/channel_rebuild.stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
             --json build/lane/ooc/channel_rebuild.json --placer static --threads 1 --freq 125 --seed 1 \
             --report build/lane/ooc/channel_rebuild.s1.report.json --log build/lane/ooc/channel_rebuild.s1.log
python3 flow/check_synth.py build/lane/ooc/channel_rebuild.stat.txt --multipliers 6
```

The candidate store reads rtl/common/ram_sdp.sv and
rtl/lane/candidate_store.sv, and its clocks were set by `--pre-pack` with
`ctx.addClock("rx_clk", 167)` and `ctx.addClock("dp_clk", 125)`. check_synth
passes for both (6 and 0 multipliers, no $mul cell).

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| channel_rebuild | 984 | 218 | 36 | 1,706 | 1,469 | 4 | 6 |
| candidate_store | 284 | 0 | 0 | 286 | 162 | 12 | 0 |

| Unit | Seed | Fmax | Worst path |
|---|---|---|---|
| channel_rebuild | 1 | 143.93 MHz | remaining-candidate carry chain into next_index, 6.95 ns |
| channel_rebuild | 2 | 148.77 MHz | the same, 6.72 ns |
| channel_rebuild | 3 | 147.12 MHz | the same, 6.80 ns |
| candidate_store, dp_clk | 1 | 133.21 MHz | EBR read through the three-block select into the output register, 7.51 ns |
| candidate_store, rx_clk | 1 | 815.00 MHz | valid flag set |

## Cause and fixes

The first complete rebuild was run on the uncommitted files of commit
01577f6.

| Version | Worst path | Fmax | LUT4 | TRELLIS_COMB |
|---|---|---|---|---|
| two shifter pairs, exponent by a 35-bit priority loop (01577f6) | magnitude register through the priority chain into the exponent | 125.61 MHz | 1,279 | 1,969 |
| one shifter pair, ports drained one a cycle, exponent from the reversed word's lowest set bit (9036e00) | remaining-candidate search | 143.93 MHz | 984 | 1,706 |

The priority loop over 35 bits became a long chain of LUTs. Only bits
16 to 34 of the magnitude matter for s = max(0, L - 16), and the highest
set bit of those 19 is the lowest set bit of the reversed word, which maps
onto a carry chain. Draining one port a cycle halves the shifters, at the
cost of 16 more cycles per problem (64 n + 54 instead of 64 n + 38).

The candidate store first held each buffer in two 1,536-word memories,
which needed a three-block select and a buffer select on every read bit:
584 LUT4. With the buffer as the lowest address bit, each coefficient parity
is one 3,072-word memory that yosys builds from six 1,024 x 18 blocks, and
rewriting the valid flags as clear before set lets yosys use the flip-flops'
synchronous reset: 284 LUT4, with the same 12 EBRs.

The rebuild with its candidate store is 1,992 TRELLIS_COMB against the
plan's 1,600. About 40 LUTs and 60 flip-flops of it are yosys's
read-during-write bypass of the same-clock codebook ram_sdp, which a
no_rw_check attribute in ram_sdp would remove.

After each change the smoke test and the unit testbench (with FILL = 54)
matched the model bit for bit. Nothing failed in the recorded runs.

## Coefficient rows in LUT RAM, 2026-12-22

The four coefficient rows (`coefficient_row`, 64 bits each) rotate one step
every cycle and were 256 flip-flops with no logic between them. They are
now an eight-word memory with an asynchronous read at a free-running head
pointer and a write four words ahead of it, which yosys maps onto sixteen
TRELLIS_DPR16X4. The write address is the read address with bit 2
inverted, so the two never meet, and the head reaches the operand
registers in the same cycle as before. Every candidate loads its four rows
before their first use, so the pointer is reset only for four-state runs.

The same commands were run into build/rings/ on commit 5545782 (before) and
on commit 2238fcf (after), with packed figures from `--pack-only`. The
before figures differ from the table above because ram_sdp has dropped its
read-during-write bypass since then.

| Figure | Before | After |
|---|---|---|
| LUT4 | 939 | 946 |
| CCU2C | 218 | 218 |
| TRELLIS_FF | 1,392 | 1,139 |
| TRELLIS_DPR16X4 | 36 | 52 |
| packed TRELLIS_COMB | 1,661 | 1,764 |
| packed TRELLIS_FF | 1,392 | 1,139 |
| packed TRELLIS_RAMW | 36 | 52 |
| Fmax, seed 1 | 151.98 MHz | 149.93 MHz |
| Fmax, seed 2 | 148.39 MHz | 149.43 MHz |
| Fmax, seed 3 | 148.50 MHz | 147.32 MHz |

Before the change every worst path ran through a multiplier. After it,
seed 1 ends on the exponent search (magnitude register to exponent, 6.67
ns), seed 2 on a multiplier (c_im to re_product, 6.69 ns) and seed 3 on the
remaining-candidate search into next_index (6.79 ns). None runs through the
coefficient RAM, and the spread of about 2 MHz either way is placement.

| Run | Result |
|---|---|
| `tests/unit/run.sh channel_rebuild` | 43 passed, 0 failed, output identical to the run before the change |
| `tests/unit/channel_rebuild_smoke/run.sh` | 17 passed, 0 failed, identical |
| `tests/top/run.sh short` | 356 passed, 0 failed |

No check was planted in the rebuild's rows for this change. The smoke test
and the unit testbench compare every channel word with the model, so a row
one step off would show there, but that was not run.

## Products in the multiplier blocks, 2026-12-22

The rebuild's six products were registered once in the fabric, behind
multipliers that Yosys maps without their own registers. They now go
through rtl/common/mult18.sv with STAGES 1, so each product register is the
block's output register (commit 71bcf97). The operand registers stay in the
fabric for the reason given in the correlation engine's record: with the
block's input registers, the pre-adders and the row RAM read would end at
the block's pins. The beam entry's three operand registers also feed two
blocks each, so inside the blocks they would be held twice.

Same commands as above, with `rtl/common/mult18.sv` and
`-v /usr/local/share/yosys/ecp5/cells_bb.v --allow-lib-module-redef` added
to read_slang, run into build/dsp/ on commits 758cd68 and 71bcf97.

| Figure | Before | After |
|---|---|---|
| LUT4 | 946 | 947 |
| CCU2C | 218 | 218 |
| TRELLIS_FF | 1,139 | 941 |
| packed TRELLIS_COMB | 1,764 | 1,765 |
| MULT18X18D | 6 | 6 |
| Fmax, seed 1 | 149.93 MHz | 144.13 MHz |
| Fmax, seed 2 | 149.43 MHz | 144.78 MHz |
| Fmax, seed 3 | 147.32 MHz | 146.69 MHz |

The saving is 198 flip-flops per rebuild and 792 in the image. After the
change, seeds 1 and 2 end on the exponent search (magnitude to exponent,
6.94 and 6.91 ns) and seed 3 on the remaining-candidate search into
next_index (6.82 ns). No worst path runs through a multiplier. We take the
lower figures on seeds 1 and 2 to be placement of the exponent search,
which the change did not touch.

| Run | Result |
|---|---|
| `tests/unit/run.sh channel_rebuild` | channel_rebuild: 43 passed, 0 failed, output identical to 758cd68 |
| `tests/unit/channel_rebuild_smoke/run.sh` | channel_rebuild_smoke: 17 passed, 0 failed |
| `tests/top/run.sh short` | top_short: 356 passed, 0 failed |
| check_synth, `--multipliers 6` | LUT4 947, TRELLIS_FF 941, DP16KD 4, MULT18X18D 6, passes |
| `tests/unit/netlist/run.sh channel_rebuild` | channel_rebuild netlist: 2 passed, 41 failed |

The netlist run of the rebuild fails, and it fails in exactly the same way
on 758cd68, before this change. In every problem the first candidate's 32
ports come out equal, because the codebook's read data (beam_entry, from
four DP16KD in cells_sim.v) stays at one value through that candidate while
the RTL's changes every cycle. Later candidates match. We have not found
whether this is the simulation model of DP16KD or a real difference of the
mapped codebook, so no make target runs the rebuild's netlist, and the
question is open.
