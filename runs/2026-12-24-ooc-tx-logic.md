# tx_clk logic groups without new set or reset nets, 2026-12-24

On the committed seed of c683033 tx_clk reached 102.35 MHz, and after the
reset paths the worst logic groups were these (runs/2026-12-23-pnr-seeds-c683033.md):

```
  16  -1.770  ethernet.bridge.counter_pending  (DI, counter compare)
  78  -1.618  phy_mdc  (CE)
   2  -1.594  ethernet.decisions.body_take
   7  -1.508  ethernet.bridge.fallback_valid
```

The same logic fixes were built once before, together with kept reset
copies (cd488b8, reverted in fad4c88), and the copies' new set and reset
nets stalled the static placer's strict legaliser in the I/O band
(runs/2026-12-23-pnr-legaliser.md). This branch brings back only the logic.
Every flop it adds sits on the reset port that its neighbours already use,
and none has a synchronous clear of its own. The reset paths themselves
(tx_reset reaching the link PHYs and the decision builder) are not touched
here.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, Verilator 5.046.
"Before" is 0168f61 (main), "after" is 2996146.

## Fixes

| Group | Cause | Fix |
|---|---|---|
| link status silence timer (link_health.gen_link[*], seed 4 of 662a040) | the receiver's word through the 16-bit parity tree into the counter's load | word and parity registered on arrival, the limit and saturation compares a count ahead (as 9d04a7d) |
| phy_mdc CE | the phase compare as the enable of the 63 frame flops and the counters | MDC rise and fall decided a cycle ahead in two flops (as b236664) |
| ethernet.decisions.body_take | record_word == 16 between the take and the intake state | body_last flag kept with record_word (as b236664) |
| ethernet.bridge.counter_pending | lookup_address, with 635 loads on its six bits, through the range compare and the 14:1 select | counter address, range test and in-flight test loaded as flops with the header word, a cycle ahead |
| ethernet.bridge.fallback_valid | lookup_address through a 32:1 select of the written mask | four mask bits taken with the header, one of them a cycle later; FALLBACK writes take their address from a flop of their own |

The header comes a cycle before the written mask takes the write of the
operation ahead of it, so the FALLBACK read matches that write's address
against the header's address. With that match taken out, the Ethernet port
smoke test failed 4 checks (a FALLBACK read right behind its write read
zero), and with it the test passes. Both read answers keep their cycles.
lookup_address now has 317 loads instead of 635, and the counter's own
address takes 225 of them, all inside the counter read.

Link status needed one more step than 9d04a7d, which the reset copies had
hidden there. With the counter restarted at 0 by the registered word, the
loss after a tx reset came a cycle early, and the board bench failed:

```
FAIL at 350.196 us: status lost 349.988 us after the reset with no word, expected 350 us
link_status: 89 passed, 1 failed
```

A valid word now restarts the count at 1 and the limit compare sits at
LOST_CYCLES - 2. The loss comes 43,750 cycles after the cycle that took the
last word, and 43,750 cycles after the end of a reset, and SILENCE reads
the same count as before. One boundary moved. A word that comes exactly
43,750 cycles after the one before it now lets a one-cycle loss through
(counted in LOSSES and EVENTS bit 7), where it used to arrive just in time,
because it reaches the timer a cycle late. That case was worked through
the RTL and not simulated.

## Cycles that moved

| Figure | Change |
|---|---|
| link status events, counters, STATE, 0x001E/0x001F and device_fault | a cycle after the receiver's word |
| status_lost, SILENCE, MDC, MDIO, the decision frames, the latency of every register answer | unchanged |

The link status board bench's clear race waits that cycle, and the smoke
bench's lost plant follows the compare to LIMIT_NEXT. No other test changed.

## Set and reset nets

Counted on `make synth`'s netlist (build/synth/mimo_top.json), over the
LSR pins of the TRELLIS_FF cells, with the flops that have no LSR counted
as one more signal:

| Netlist | TRELLIS_FF | LSR signals | (CLK, LSR) pairs | tx_clk LSR signals | tx_reset loads |
|---|---|---|---|---|---|
| before | 43,443 | 268 | 275 | 42 | 3,307 |
| after | 43,502 | 268 | 275 | 42 | 3,364 |

The 57 new tx_reset loads are the link status input registers and the new
flops of the bridge and the decision builder. The MDIO master's two new
flops are on its own reset, board_units.mdio.reset (196 to 198 loads).
LUT4 went from 39,371 to 39,372. Each clock has the same number of LSR
signals as before.

## Out of context at 167 MHz

`flow/ooc.sh NAME anchored 1 2 3` for the Ethernet port, run on both trees.
Link status was synthesized alone with `synth_ecp5 -nowidelut` from
rtl/common/sync_bits.sv and rtl/link/link_status.sv and placed with
`--out-of-context --placer static --threads 1 --freq 167`, as in
runs/2026-12-23-ooc-tx-reset.md. Both "before" runs gave exactly the
figures of that record.

| Unit, clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Ethernet port tx_clk, before | 166.47 (missed) | 161.21 (missed) | 173.31 |
| Ethernet port tx_clk, after | 167.36 | 171.41 | 174.49 |
| Ethernet port rx_clk, before | 202.55 | 192.42 | 183.89 |
| Ethernet port rx_clk, after | 174.40 | 176.37 | 167.50 |
| link status tx_clk, before | 185.22 | 180.25 | 179.73 |
| link status tx_clk, after | 218.91 | 220.26 | 223.61 |

```
after seed 1  posedge tx_clk: 5.98 ns, counts_cross.pending_TRELLIS_FF_DI -> fallback_drop_..._TRELLIS_FF_Q_1
after seed 3  posedge tx_clk: 5.73 ns, slots_lost_TRELLIS_FF_DI_1_Q_..._TRELLIS_FF_Q -> fallback_drop_..._TRELLIS_FF_Q_1
after seed 3  posedge rx_clk: 5.97 ns, receive_events.pending_TRELLIS_FF_Q_5 -> receive_events.pending_TRELLIS_FF_Q_31
```

The port now meets 167 MHz on tx_clk on all three seeds. Its worst tx_clk
path is still the event counter 0x001D (the registered receive counts and
slots lost through the three-term increment and the pending adder), which
this branch left alone, with 0.01 ns to spare on seed 1. rx_clk lost 16 to
28 MHz on every seed, although no receive-side RTL changed. Its worst path
is now the receive event counters (rtl/ethernet/event_counts.sv), so the
loss comes from where the placer put them, which we did not trace further.
It still meets 167 MHz, on seed 3 by 0.02 ns.

## Tests

| Run | Result |
|---|---|
| `make lint` | clean |
| link_status smoke | 80 passed, 0 failed; `--bad` 5 caught, 0 missed |
| link_status board bench | 90 passed, planted fault caught |
| mdio_master board bench, smoke | 69 passed with its planted fault caught; smoke 40 passed |
| decision_builder bench | passed; planted faults 1 and 2 failed as they must |
| Ethernet port smoke | 3,286 lane events, 18 frames, 0 failures |
| fallback_copy | 113 passed, 0 failed (708 commands) |
| cutoff_change | 343 lane events, 5 frames, 0 failures |
| timing_smoke | 67 passed, 0 failed |
| `make planted-resets` | all four caught |
| `make board-units` | flash_updater 848, mdio_master 69, link_status 90 passed, each planted fault caught |
| `make synth` | passed (check_synth), 43,502 flip-flops |
| `make top-short` | 430 passed, 0 failed, as on main |
| `make board` | 1,670 passed, 0 failed, as on main |
| `make settings` | settings 917 and settings_resets 572 passed, 0 failed, as on main |
| `make resets` | resets 2,506 and reset_windows 1,331 passed, 0 failed, as after the retiming |
| `flow/mutants.py run 7 15 20 21` (the rows in the port, MDIO master and link status) | 4 caught |

## Not run

The full device was not placed and routed on this branch, so the routed
tx_clk figure and the legaliser's behaviour are still to be seen. `make
reference` was started but its build had not finished after an hour on the
loaded machine, so it was stopped and has no result. `make long`, `make
load`, `make latency`, the other rows of `make mutants` and the smoke
benches of units this branch does not touch were not run.
