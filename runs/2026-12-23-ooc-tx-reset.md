# tx_clk reset copies and the last failing tx_clk groups, 2026-12-23

`make pnr-seeds` on 662a040 routed seeds 1 and 4 (runs/2026-12-23-pnr-seeds-662a040.md).
tx_clk reached 78.5 MHz on seed 1 (1,300 failing endpoints, worst
-4.738 ns) and 102.8 MHz on seed 4 (274 failing, worst -1.727 ns). On seed
1 almost every failing group was an LSR pin reached by tx_reset, the last
flop of the tx_clk reset synchronizer, which synthesis had named
accept_cross.acknowledge_sync.reset after one of its 3,319 loads. That net
ran the length of the I/O band along the top of the die (y = 2 to 19,
x = 2 to 123). Seed 4 placed it better and showed four groups of ordinary
logic paths instead.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. "Before" is 9c2ebba
(main, the same RTL as 662a040), "after" is the head of this branch.

## Groups and fixes

| Group (662a040) | Slack | Cause | Fix |
|---|---|---|---|
| link_health.status_lost, gen_link[*].last_valid LSR (seed 1, 176 + 117 + 76) | -4.738 | tx_reset across the band | five copies in link_status |
| gen_link[0].phy, command_cross, done_cross LSR (seed 1) | -3.285 | the same net | one copy each for the PHY start-up, the status receiver and the link's crossings |
| ethernet.decisions, bridge, per_* LSR (seed 1, 106, 26, 35 and more) | -3.034 to -1.83 | the same net | copies in the bridge (5), the decision builder (3) and the port (3) |
| link_health.gen_link[0].last_valid DI (seed 4, 62) | -1.727 | the receiver's word (x = 46) through the 16-bit parity tree and the valid decode into the silence counter's carry chain (x = 65 to 67) | word and parity registered on arrival, limit and saturation compares taken a count ahead |
| ethernet.decisions.body_take DI (seed 4, 2) | -1.324 | the decision FIFO's valid through the take and record_word == 16 into the intake state | body_last flag kept with record_word |
| phy_mdc CE (seed 4, 79) | -1.246 | the phase compare into the enables of the frame, bit count and capture | MDC rise and fall decided a cycle ahead in flops |
| accept_cross.acknowledge_sync.reset and clocks.tx_sync.chain LSR (seed 4) | -1.005 | the core PLL's LOCK through clocks.core_down into the chain's asynchronous set | not changed here (below) |

The shared cell is rtl/common/reset_copies.sv. Each copy is set
asynchronously with tx_reset and released on the next tx_clk edge, and the
monitor and the board units now take their copies from it too. We chose the
count per unit from its tx_reset load on seed 1 and the spread of the
unit's flops, about one copy per 200 to 300 flops and at least one per
unit at a die edge:

| Unit | tx_reset loads on seed 1 | Copies |
|---|---|---|
| register bridge (with its outputs) | about 1,500 | 5 |
| decision builder | 509 | 3 |
| link status | 501 | 5 |
| port crossings, MAC and pins | about 250 | 3 |
| top: tick, event, accept crossings, fault and LED flops, lanes | 82, 57, 4, about 30, 168 | 5 |
| each link: crossings, PHY start-up, status receiver | 100 | 1 + 1 + 1 |
| board units, monitor, sequencer | as before | 3, 1, 3 |

In the synthesized netlist tx_reset now has 40 loads: the LSR pins of the
31 copies, the sequencer's three and the six flops of the clock unit's lock
synchronizer. flow/synth.ys counts the copies by name after flattening and
fails unless all 31 are flops of their own. On a three-copy test top the
same `select -assert-count` failed once the keep attributes were taken out
of the cell (the copies merged into one), and passed with them.

The seed 4 group from clocks.core_down is the asynchronous assert of the
tx_clk synchronizer. nextpnr times it from the PLL's LOCK output, and
flow/timing_paths.py leaves such nets out only when their name ends in
async_reset, which this one lost when synthesis merged it with
board_reset_n. With the copies the chain's last flop no longer has loads
across the die to pull it away from core_down. The chain itself
(rtl/top/clock_reset.sv, rtl/common/reset_sync.sv) was left alone.

## Cycles that moved

| Figure | Change |
|---|---|
| every tx_clk unit leaving a tx reset | one cycle after tx_reset falls (the monitor, sequencer and board units already did), all in the same cycle |
| link status events, counters, state and 0x001E/0x001F | one cycle after the receiver's word |
| status_lost | unchanged, 43,750 cycles after the receiver's word (the limit compare moved a count earlier) |
| first register access that link_status answers after a tx reset | the second cycle after tx_reset falls |
| MDC, MDIO, the decision frames | unchanged |

The link_status board bench was moved to follow the second and third rows
(its first-cycle access and its clear race each a cycle later). No
top-level count moved: the short, board and settings runs passed 430, 1,670
and 917, 0 failed, as on main.

## Out of context at 167 MHz

`flow/ooc.sh NAME anchored 1 2 3` for the Ethernet port. Link status was
synthesized alone with `synth_ecp5 -nowidelut` from rtl/common/sync_bits.sv
(and reset_copies.sv after) and rtl/link/link_status.sv, and placed with
`--out-of-context --placer static --threads 1 --freq 167` on seeds 1 to 3.

| Unit, clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Ethernet port tx_clk, before | 166.47 (missed) | 161.21 (missed) | 173.31 |
| Ethernet port tx_clk, after | 165.02 (missed) | 170.85 | 172.12 |
| Ethernet port rx_clk, before | 202.55 | 192.42 | 183.89 |
| Ethernet port rx_clk, after | 184.23 | 187.90 | 179.92 |
| link status tx_clk, before | 185.22 | 180.25 | 179.73 |
| link status tx_clk, after | 215.24 | 207.81 | 217.49 |

```
before seed 2  posedge tx_clk: 6.20 ns, counts_cross.pending_TRELLIS_FF_DI -> fallback_drop_..._TRELLIS_FF_Q_1
after seed 1   posedge tx_clk: 6.06 ns, register_fifo.wr_reset_sync.meta_..._TRELLIS_FF_Q -> register_fifo.rd_pointer_..._TRELLIS_FF_Q
after seed 2   posedge tx_clk: 5.85 ns, counts_cross.pending_TRELLIS_FF_DI -> fallback_drop_..._TRELLIS_FF_Q_1
```

The port still misses 167 MHz on seed 1 after the change, by 0.07 ns. Its
worst paths are the register FIFO's empty test into the read pointer and
the bridge's event counters (the registered receive counts through the
three-term increment of counter 13 and the pending adder), neither of
which this change touched. Both stay as known misses for the port at
167 MHz. The image's target for tx_clk is 125 MHz.

## Why the retiming record's "before" lies below the earlier figures

runs/2026-12-23-ooc-tx-retime.md gives 163.77, 159.92 and 162.65 MHz on
4639ed7, and runs/2026-12-23-fallback-image-733ddfb.md gives 172.80,
175.16 and 168.86 MHz on 58ac345. We ran both commits again from their own
trees with the same command (`flow/ooc.sh trace anchored 1 2 3`) and got
exactly the recorded figures on every seed, so the runs are repeatable and
the tools give the same result. No commit between the two touches
flow/ooc.sh, flow/ooc_place.py, flow/ethernet_ooc_ddr.v or
flow/run_summary.py, so the options are the same.

The netlists differ. Between them the fallback table moved to LUT RAM
(6ac2fd0), the close crossing's dropped pulse became an eighth receive
event added into counter 0x001D with the lanes' lost slots (33fbe7c,
9637b13), and the decision records gained a first-word bit:

| Submodule | LUT4 | CCU2C | Flip-flops | DPR16X4 |
|---|---|---|---|---|
| bridge, 58ac345 | 1,604 | 117 | 4,048 | 32 |
| bridge, 4639ed7 | 1,606 | 120 | 2,007 | 48 |
| counts_cross, 58ac345 / 4639ed7 | 12 / 13 | 0 / 0 | 71 / 80 | 0 / 0 |
| decisions, 58ac345 / 4639ed7 | 602 / 609 | 30 / 30 | 475 / 478 | 0 / 0 |

The worst tx_clk paths on 4639ed7 are in that new logic: the receive
counts crossing into the event counters on seeds 1 and 2 (6.11 and
6.25 ns) and the counter read's lookup_address into counter_base on seed 3
(6.15 ns). On 58ac345 the worst was the response header into the decision
builder's send_byte (5.92 ns). The drop is therefore a real loss of the
port's tx_clk speed, caused by the logic added between the two commits,
and not a difference of script or measurement. The retiming (635c7da,
c6aac27) recovered part of it (main: 166.47, 161.21, 173.31 MHz).

## Tests

| Run | Result |
|---|---|
| `make lint` | clean |
| `make smoke` | every bench passed (link_status smoke 80 after the fix below, timing smoke 60, Ethernet port 3,286 lane events and 18 frames, mdio_master smoke 40, decision_builder 1, flash_updater smoke 1,112) |
| `make board-units` | flash_updater 848, mdio_master 69, link_status 90 passed, each planted fault caught |
| `make planted-resets` | all four caught |
| `flow/mutants.py run` (every row, in two halves side by side) | 17 caught, 0 not caught, rows 4 and 6 retired and 5, 14 and 16 equivalent as listed |
| link_status smoke `--bad` | 5 caught, 0 missed |
| `make synth` | passed, LUT4 39,299, flip-flops 43,499, 31 copies kept |
| `make floorplan-check` | 5 passed |
| `make top-short` | 430 passed, 0 failed |
| `make board` | 1,670 passed, 0 failed (as on main) |
| `make settings` | 917 passed, 0 failed (as on main) |

The first smoke run failed link_status smoke once ("link 1 lost after
43751 cycles"), when the registered input had moved the loss a cycle. The
limit compare now fires a count earlier and the bench passes unchanged.

## Not run

The full device was not placed and routed on this branch, so the effect
on the routed tx_clk figures is still to be seen. `make resets`,
`make long`, `make load`, `make latency` and `make reference` were not run.

## On the full device

Merged with the solver, framer and sequencer changes of the same day
(cf2480a), the image no longer placed: on all six seeds of `make
pnr-seeds` the static placer's strict legaliser ran for 16 to 44 minutes
without finishing, and the runs were stopped. With this branch's RTL taken
out, two seeds of four legalised and two stalled; with the framer's bank
registers taken out as well, all four legalised within about five minutes;
with this branch's RTL put back on that netlist, both seeds tried stalled
again (runs/2026-12-23-pnr-legaliser.md). The merge was therefore reverted
on main. Its copies add 24 set or reset nets to the I/O band, and they
wait for a form that the legaliser can place.
