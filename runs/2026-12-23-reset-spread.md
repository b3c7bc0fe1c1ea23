# Reset release spread and the framer's bank merge, 2026-12-23

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, Verilator 5.046.

## Reset release spread

On 662a040 the crossing check failed on seed 1 (rx, tim, sclk_left and
sclk_right chains) and seed 4 (sclk_left and sclk_right) with a release spread
of 8.17 to 9.73 ns. The chains are in fact compact. The report lists two
arrivals at every chain flop. nextpnr writes one entry per launching clock,
and the delay is the arrival time from that launch, not the delay of the net
alone. One launch is tx_clk (soft resets, loss holds, link_ready), and the
other is no clock at all (board_reset_n on the bottom edge at X107/Y95 and
the core PLL's lock at X2/Y94), which crosses the die to the request LUTs in
the band and arrives about 8 ns later. The check took the greatest of one
launch less the least of the other.

```
clocks.sclk_left_sync.async_reset (seed 4), request LUT at X39/Y16
  chain_TRELLIS_FF_Q_1   X37/Y5   LSR  [2.72, 2.96]  [10.85, 10.92]
  chain_TRELLIS_FF_Q     X37/Y5   LSR  [2.72, 2.96]  [10.85, 10.92]
  sclk_left_reset        X51/Y24  LSR  [3.17, 3.41]  [11.30, 11.37]
```

The last flop is drawn toward its 96 loads, but only 0.45 ns further. The
check now compares arrivals of one launch only. All flops of a chain share
the path up to the request's driver, so the launches arrive in the same order
at each flop, which pairs them. A chain whose flops list different numbers of
launches fails. The bound and the rule in the clock and reset plan are
unchanged. No RTL change was needed for this, and reset_sync and clock_reset
are as before.

| Chain | Seed 1 before | Seed 1 tx_clk / unclocked | Seed 4 before | Seed 4 tx_clk / unclocked |
|---|---|---|---|---|
| rx_sync | 9.73 | 1.83 / 0.64 | 7.42 | 1.36 / 0.38 |
| tim_sync | 8.38 | 1.73 / 0.30 | 6.79 | 2.09 / 0.06 |
| sclk_left_sync | 8.31 | 0.55 / 0.31 | 8.65 | 0.70 / 0.52 |
| sclk_right_sync | 8.78 | 1.41 / 0.98 | 8.17 | 0.13 / 0.06 |

Spreads in ns, bound 8 ns. Over the 16 routed full-die reports kept from
earlier runs of this image, one launch never spread by more than 4.60 ns
(tim_sync, where the least comes from the soft reset flop and the greatest
from the loss hold LUT) and the arrivals at the flops of one launch never
differed by more than 1.40 ns. Both seeds of 662a040 now give
`799 crossing nets, 0 problems`. A copy of the seed 4 report with the
sclk_left chain's last flop moved 8.5 ns later fails with spreads of 9.20 and
9.02 ns. The two new flow-check tests (one launch, unpaired launches) fail on
the old check and pass on the new one.

## sclk_left and the framer's bank merge

On seed 4 of 662a040 sclk_left missed by 3.895 ns on gen_link[0].framer's
bank_word flops (named start0 by synthesis), and on seed 1 by 0.934 ns, with
sclk_right at -0.357 ns on the same path in the other framer. The floorplan
fixes a framer's 14 EBRs at the sites nearest its pins, 9 in the EBR row at
y = 22 and 5 in the row at y = 46, while the framer's logic is held to the
band (y = 2 to 19). The bank select, the AND with each EBR's word and the
OR of the banks ran in one cycle from there:

```
 0.46  bank_select2 flop (15,16)  clk-to-q
 4.53  routing to (14,19), 0.21 LUT
 6.36  routing to (7,18), 0.21 LUT
 0.12  routing to bank_word DI (7,18)       11.90 ns against 8.00
```

Each bank's word now goes into a register of its own, without reset,
clear or enable, and the banks are merged under the bank select in the
next cycle. The buffers are read from HEAD1 on instead of HEAD2, three words
ahead of the state machine, so the words on the link are the same. A first
version used the select as the bank registers' synchronous clear, which
saved 179 LUTs out of context, but its 28 new set/reset nets in the band
kept the static placer in its final strict legalisation for 48 minutes on
the full die (no line written after "Strict legalising 60535 cells"), and
that run was stopped.

| Framer out of context | sclk, seeds 1 / 2 / 3 (MHz) | LUT4 | Flip-flops | Worst sclk path |
|---|---|---|---|---|
| main (9c2ebba) | 204.7 / 212.7 / 215.9 | 1,270 | 1,009 | EBR DOB through three LUTs into bank_word, 4.63 to 4.88 ns |
| select as clear (0e780cb) | 236.7 / 235.3 / 239.8 | 1,091 | 1,457 | into the CRC fold and word0 |
| bank registers (6b94e9a) | 241.6 / 241.4 / 242.7 | 1,269 | 1,471 | the state decode into word0 and a ring turn flop, 4.12 to 4.14 ns |

Out of context as in the link timing record of the same day (`synth_ecp5
-nowidelut`, `--out-of-context --placer static --threads 1 --freq 167`).

## Checks run

The framer smoke test passed 16 on both versions, with words.txt and
events.txt byte-identical to the capture of 9c2ebba. With the extra stage
but the old read start kept it failed every slot payload. make lint,
constraints-test and the flow-check tests (26 passed) pass. On the first
version (0e780cb, the same read timing) make smoke passed every bench
(framer 16, timing 60, reset_group 1, the others as before), make synth
gave 38,988 LUT4 and 44,305 flip-flops (39,321 and 43,409 on main),
floorplan-check passed 5 and make top-short passed 430, 0 failed. On the
final version (6b94e9a) make top-short passed 430, 0 failed again, and
planted faults 8 and 9 of tests/mutants/table.csv, both on the framer, were
caught by its smoke test.

Not run: a routed full die of the final version, so its sclk paths and the
crossing check on the die are unknown; make synth, floorplan-check and make
smoke on the final version (only the framer smoke was repeated); make
mutants on the other rows; the other seeds.

## On the full device

The bank registers did not survive integration. Merged with the day's
other changes (cf2480a), and again with the tx reset copies taken out,
the image stalled the static placer's strict legaliser: 16 to 44 minutes
on six seeds, and 33 minutes on two of four seeds without the copies,
before the runs were stopped. The 896 registers have no set or reset,
and every flip-flop of a slice tile must share one clock and one set or
reset net, so they cannot share a tile with the framer's reset flops in
the band's corner where the framer sits. With the framer of 9c2ebba and
without the copies, all four seeds left the legaliser within about five
minutes (runs/2026-12-23-pnr-legaliser.md). The framer change was
therefore taken back on main; the crossing check's change stays. The
start0 path it fixed is open again: on c683033's seed 2 it misses sclk_left
by 0.097 ns (runs/2026-12-23-pnr-seeds-c683033.md).
