# Fallback image meets every clock, 2026-12-23

On cef6be9 the fallback image missed tx_clk on all four seeds (90.1 to
93.8 MHz against 125, runs/2026-12-22-fallback-image.md). The worst path
ran from the flash updater's byte counter through an adder into the page
buffer EBR's read address, out of the EBR without its output register
(5.05 ns clock to data) and through six LUTs into the SPI shift register.
The same unit, and the register bridge driving the board units across the
die in one cycle, also limit tx_clk in the full image. With the changes
below the fallback image meets every clock on all four seeds, tx_clk at
137.9 to 145.2 MHz, with no hold violation, and packs.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, ecppack of Project
Trellis 1.4-12, Verilator 5.046. "Before" is commit 4c90748 and "after"
is 733ddfb, except where a row names another commit. The peripheral bus
came in 58ac345, and 733ddfb changed only the flash updater after it. The
commit of this record changes only comments and the grouping of one
register block in the flash updater.

## Cause and fix

The flash updater did its work for each SPI byte in the one cycle that ends
it: the next byte came from a 24-bit compare of the byte counter, a read of
the page buffer at an address computed from that counter, and a mux over
the EBR's unregistered output. The gap between commands ended on a compare
of the gap counter, and every decision of the sequencer hung behind it. A
byte takes 32 cycles, so nearly all of this can be worked out ahead. We now
register the page buffer's read address and read it through ebr_sdp with
the DP16KD output register, and prepare the next byte in five registered
stages while the current one is shifted out. The end of the gap is itself a
register, and what the gap end will do is decided from values that settle
in the first cycles of the gap. The poll and hold bounds count up from 2^N
minus the bound, so their top bit is the expiry flag, and busy is a flop of
its own rather than a decode of the state. The register port still answers
in the cycle after its strobe. An accepted command now starts a cycle
later, with its first gap one cycle shorter, so chip select falls in the
same cycle as before.

A lockstep run (the unit bench driving the updater of 4c90748 and the new
one side by side, outputs compared at every falling edge) showed identical
register answers and SPI pins in every cycle. Two outputs moved by one
cycle, neither of which the part or the DU can see:

```
LOCKSTEP answer 0 spi 0 tristate 32 reload 1 | start: answer 0 spi 0 tristate 0 reload 1
```

USRMCLKTS goes low one cycle after the command write (32 commands, one
cycle each), while the clock is held low until chip select falls, and
reconfig_n falls one cycle later after RELOAD and after the start record's
hold.

The peripheral bus is now registered at both ends. The bridge drives
per_address and per_write_data from registers that carry nothing else
(before, they were op_address and op_data, which feed every decode and the
read stages). Each window in peripherals lands strobe, address and data in
its own registers, loaded only for that window, and the flash reset takes
the same stage. The answer comes back through peripherals' register into a
landing register in the bridge at T + 4, two cycles later than before, and
every operation's write-back waits for it in a result stage. A register
frame ends two cycles (16 ns) later, and a 180-operation frame still takes
about 1,100 of the 1,488 cycles that its response needs on the line. The
bridge's read stages also take their own copy of the operation address,
which halves op_address's load. Every other tx_clk output of the bridge
already left from a flip-flop (settings, fallback table, resets, commit,
MAC), apart from request_ready, one LUT from flops into the register FIFO
beside it. Nothing else was changed there, and the fallback tables are as
they were.

## Out of context at 167 MHz

`--out-of-context --placer static --threads 1 --freq 167`, seeds 1 to 3.
The flash updater alone was synthesized with `synth_ecp5 -nowidelut` from
rtl/ethernet/crc32_pkg.sv, rtl/common/ebr_sdp.sv and
rtl/flash/flash_updater.sv. The Ethernet port ran as `flow/ooc.sh NAME
anchored 1 2 3`.

| Unit, clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| flash updater tx_clk, before | 93.47 | 93.83 | 94.98 |
| flash updater tx_clk, 26f769c | 178.35 | 178.16 | 172.95 |
| flash updater tx_clk, after | 190.19 | 184.81 | 196.58 |
| Ethernet port tx_clk, before | 163.51 (missed) | 174.46 | 176.09 |
| Ethernet port tx_clk, after | 172.80 | 175.16 | 168.86 |
| Ethernet port rx_clk, before | 190.51 | 179.82 | 181.03 |
| Ethernet port rx_clk, after | 179.50 | 184.98 | 184.23 |

The Ethernet port was run on 58ac345, whose port is the same as 733ddfb's
(the flash updater is not part of it).

The worst paths:

| Run | Seed | Path | Delay |
|---|---|---|---|
| flash updater, before | 1 to 3 | page buffer EBR, six LUTs, shift_out | 10.53 to 10.70 ns, 4.0 to 4.2 ns of it routing |
| flash updater, 26f769c | 1 to 3 | state, five LUTs, check_length, expected_crc or poll_count | 5.61 to 5.78 ns |
| flash updater, after | 1 to 3 | read_word, the record's length test (five cells with a carry chain), length_allowed | 5.09 to 5.41 ns, 3.6 to 3.9 ns of it routing |
| Ethernet port, before | 1 | bridge op_address into counter_base | 6.12 ns |
| Ethernet port, after | 1 | response buffer EBR into byte_read | 5.79 ns |
| Ethernet port, after | 2 | event counter sweep into taken_sum | 5.71 ns |
| Ethernet port, after | 3 | response_header into the decision builder's send_byte | 5.92 ns |

The flash updater's deepest cone went from nine LUT levels to five (counted
on the synthesized netlist, a carry chain as one level), and 46 endpoints
still see five levels, in the command decode, the CRC update and the byte
tests. ABC maps cones that are not critical up to the depth of the worst
one, so these did not come down further without more registers, and the
routed worst path has five cells. Synthesis of the unit: 896 LUT4, 98
CCU2C, 485 flip-flops and one DP16KD before, 732 LUT4, 93 CCU2C, 577
flip-flops and one DP16KD after. The bridge grew from 1,593 to 1,604 LUT4
and from 3,897 to 4,048 flip-flops.

## Fallback image

`make synth-fallback` on 733ddfb gives 8,026 LUT4, 11,293 flip-flops, 20
DP16KD and no multiplier (8,130, 10,956 and 20 on cef6be9).
flow/pnr_fallback.sh ran on seeds 1 to 4. Every seed placed and routed
10,933 LUT places and passed flow/check_constraints.py, and ecppack packed
its bitstream.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| tx_clk | 125 | 139.45 | 145.20 | 138.56 | 137.85 |
| rgmii_rxc | 125 | 184.95 | 183.42 | 177.53 | 193.57 |
| tim_clk | 125 | 150.72 | 167.62 | 179.40 | 170.79 |
| sclk_left | 125 | 177.05 | 184.33 | 186.15 | 177.71 |
| sclk_right | 125 | 178.06 | 177.90 | 168.41 | 160.31 |
| dp_clk | 93.75 | 851.79 | 1,218.03 | 1,109.88 | 1,109.88 |
| sel_clk | 75 | 1,109.88 | 1,109.88 | 1,206.27 | 1,109.88 |

| tx_clk (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| cef6be9 (runs/2026-12-22-fallback-image.md) | 90.59 | 93.83 | 92.70 | 90.12 |
| 26f769c and the bus registered, op_address still shared (not committed) | 135.81 | 134.68 | 140.31 | 133.42 |
| 58ac345 | 140.43 | 136.59 | 140.15 | 144.68 |
| 733ddfb | 139.45 | 145.20 | 138.56 | 137.85 |

The second row is a run of the bus change before its last step, which gave
the read stages their own address copy. No seed reports a hold violation.
From seed 2, the committed fallback seed:

```
Info: Max frequency for clock                  '$glbnet$tx_clk': 145.20 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 183.42 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$tim_clk$TRELLIS_IO_IN': 167.62 MHz (PASS at 125.00 MHz)
```

No worst tx_clk path now touches the flash updater, the peripheral bus or
the register bridge. On seeds 1 and 4 it runs from the link sequencer's
slot_tick into a framer's word select (7.17 and 7.25 ns), and on seeds 2
and 3 from the slot tick crossing into the sequencer (6.89 and 7.22 ns). On
58ac345 the bridge still held the worst path on three seeds: the register
FIFO's read pointer (seed 1, 7.12 ns), the frame receive logic into
frame_applied (seed 2, 7.32 ns, 5.61 ns of it routing) and lookup_address
into a counter read (seeds 3 and 4, 7.14 and 6.91 ns).

![Fallback image placement, seed 2](2026-12-23-fallback-image-733ddfb.png)

The picture is drawn by flow/run_summary.py from the routed design of seed
2, coloured as in runs/2026-12-22-pnr-routed.md.

## Tests

| Test | Commit | Result |
|---|---|---|
| `make lint`, `make docs-check` | 733ddfb | clean |
| `make board-units` | 58ac345 | flash updater 848, MDIO 69, link status 90 passed, each planted fault caught |
| flash updater board bench and smoke | 733ddfb | 848 and 1,112 passed, the planted fault and the smoke's bad input caught |
| `make smoke` | 733ddfb | every bench passes, PHY management smoke 40 and flash updater smoke 1,112 passed |
| mutants 18 and 19 (flash updater) | 733ddfb | both caught |
| `make top-short` | 58ac345, 733ddfb | 430 passed, 0 failed on both |
| `make settings` | 58ac345 | 644 passed, 0 failed |
| `make board` | 58ac345, 733ddfb | 1,661 passed, 0 failed on both (1,678 on 4c90748) |
| `make synth`, `make floorplan-check`, `make pack` | 733ddfb | 39,432 LUT4, 43,261 flip-flops, 182 DP16KD, 96 MULT18X18D (39,616, 42,928, 182 and 96 on eb01194); floorplan check 4 passed; packing and its constraint check pass |

The PHY management smoke bench drives peripherals directly and took the
answer two cycles after its strobe. It now takes it three cycles after,
where the bridge's landing register does, and its bad input still fails.
The flash updater's lint line and benches take ebr_sdp and the DP16KD model.

The board run passes with 17 checks fewer than on 4c90748. We ran 4c90748
and 58ac345 once more with every passed check printed and compared the
labels. The set of labels is the same, and only the number of repetitions
differs. A register frame's round trip at top level now takes 6.8 us
instead of 6.7 us (the bench waits for a response in 100 ns steps), so
three FLASH_STATUS polling loops end one poll earlier, and the checks made
per frame repeat fewer times ("own frame N answered" 134 times before and
130 after, "image frame of N bytes" 332 and 329, "link N fallback frame" 34
and 32). No check was lost. We did not change the top-level bench.

## Not run

The full image was synthesized, checked against the floorplan and packed,
but not placed and routed, so tx_clk in the full image is not measured
here. `make flash-image` needs the full image and was not run. The MDIO
master was not changed (its deepest cone is five levels, from the PHY reset
counter) and was not timed out of context alone. `make resets`, `make long`
and the netlist runs were not run.
