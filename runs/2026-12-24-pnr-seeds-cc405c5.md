# make pnr-seeds and the fallback image's seeds on cc405c5, 2026-12-24

cc405c5 changes four things that reach the layout. The status receiver
goes back to its 20-bit quiet wait after a low stop bit. The framer's weight
write port and the register bridge's codebook staging port keep a reset on
their write enables only, so a reset can no longer write a partly cleared
word into a buffer whose contents must outlive it. The growth floor crosses
to sel_clk inside the matrix store's offer word instead of being read from
the dp_clk table through a sel_clk index. The fallback flow now runs the
full image's sign-off checks (detailed timing report, crossing check,
check_globals with the report, timing_paths).

`make synth` gave 39,950 LUT4, 44,621 flip-flops, 182 EBR and 96
MULT18X18D (cc405c5; 5a2c045 had 39,846 and 44,487). `make pnr-seeds` ran
on that netlist from bf76fd8, whose RTL is cc405c5's, and flow/pnr_fallback.sh
ran seeds 1 to 4 of `make synth-fallback` (7,533 LUT4, 10,166 flip-flops,
20 EBR) side by side with it. On this machine the four full seeds took
about 15 minutes together, with router2 taking 266 to 309 s each.

## Full image

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | 1cfe5ab seed 2 |
|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 88.54 | 94.86 | 90.39 | 70.76 | 81.99 |
| tx_clk | 125 | 92.23 | 100.96 | 93.60 | 100.79 | 92.96 |
| sel_clk | 75 | 83.40 | 84.40 | 85.52 | 87.87 | 79.06 |
| rgmii_rxc | 125 | 108.44 | 108.20 | 118.44 | 136.59 | 102.73 |
| tim_clk | 125 | 150.69 | 154.20 | 162.18 | 130.98 | 165.54 |
| sclk_left | 125 | 131.53 | 156.96 | 144.05 | 148.30 | 127.58 |
| sclk_right | 125 | 154.23 | 165.67 | 172.98 | 147.36 | 164.20 |

All four seeds legalised and routed with no hold violation, and
check_globals passed on each (tx_reset on global 7). The band now holds 51
control sets by `make control-sets` (47 before): the framer's write
registers form a dp_clk set without reset, and synthesis made two
synchronous sets from the staging enable's logic. The strict legaliser
passed on all four seeds, so the limit of that check follows this netlist.
No seed meets every clock. Seed 2 meets dp_clk for the first time since
73274da and misses tx_clk and rgmii_rxc:

```
tx_clk, seed 2 (report worst -1.905 ns)
   16  -1.905  ethernet.decisions.record_target  (CE from ethernet.decisions.record_start_LUT4_Z)
   30  -1.751  ethernet.decision_ready
rgmii_rxc, seed 2 (report worst -1.242 ns)
    2  -1.242  ethernet.destination_cross.dst_reset_sync.meta  (LSR from clocks.rx_reset_TRELLIS_FF_Q)
   31  -1.184  ethernet.receive_events.pending  (LSR from clocks.rx_reset_TRELLIS_FF_Q)
```

On seed 4 dp_clk misses on a solver's op register enable (-3.467 ns) and on
one framer write data bit into its EBR (-3.414 ns).

The crossing check passes on seeds 1, 3 and 4 (863 nets) and fails on seed
2, where rx_reset reaches three tx_clk synchronizers 8.00 to 8.71 ns after
its launch, the failure that seed 4 of 1cfe5ab showed:

```
check_crossings: FAIL synchronizer input rx_reset rx -> tx: 8.71 ns over one destination period 8.00 ns
check_crossings: 863 crossing nets, 3 problems
```

The floor now shows among the dp to sel held words (109 nets, 0.81 to
3.35 ns over the four seeds). nextpnr reported none of the fallback
weights' nets under tx_clk in the full image, so the routed check found
and bounded none of them there.

![placement of cc405c5, seed 2](2026-12-24-pnr-seeds-cc405c5.png)

A trial of `make pnr-seeds` on 7f0cc8a, which had the status receiver,
framer and floor changes but not the staging copy's, routed all four seeds
with the crossing check clean on each and no seed meeting every clock
(MHz):

| Seed | dp_clk | tx_clk | rgmii_rxc | sel_clk |
|---|---|---|---|---|
| 1 | 77.36 | 93.69 | 83.26 | met |
| 2 | 75.44 | 90.28 | 111.83 | met |
| 3 | 89.81 | 92.88 | 120.16 | 72.72 |
| 4 | 80.81 | 101.41 | met | met |

## Fallback image

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| tx_clk | 125 | 146.26 | 156.35 | 147.02 | 151.72 |
| rgmii_rxc | 125 | 169.81 | 182.42 | 165.23 | 182.68 |
| tim_clk | 125 | 201.25 | 194.17 | 199.24 | 193.57 |
| sclk_left | 125 | 208.51 | 195.20 | 213.77 | 211.37 |
| sclk_right | 125 | 220.99 | 212.22 | 216.64 | 200.92 |

dp_clk and sel_clk hold only their reset chains here (451 to 523 MHz). Every
seed met every clock with no hold violation, passed the constraint check,
the crossing check, check_globals with the report and the 3.0 ns insertion
delay, and timing_paths, and was packed:

```
check_crossings: tx -> sclk_left fallback weights: 1024 nets, 1.00 to 3.17 ns
check_crossings: tx -> sclk_right fallback weights: 1024 nets, 1.04 to 2.68 ns
check_crossings: 2503 crossing nets, 0 problems
check_globals: 8 globals, 0 problems
pnr_fallback seed 1: nextpnr 0, constraints 0, timing 0, crossings 0, globals 0, paths 0
```

The first fallback runs with the new checks, on 7f0cc8a, failed on two
things in the checks rather than the image. The crossing check had no kind
for the 2,048 fallback weight nets per seed, which nextpnr names after the
tx_clk launch in this image, and timing_paths compared nextpnr's dp_clk and
sel_clk paths, which end at reset chain inputs, with endpoints that it
leaves out. Both scripts were mended (867280e, 76e2911) and the runs above
are on the mended flow. The fallback weights stay within 3.35 ns against
their bound of the command toggle's least delay plus 16 ns.

## Netlist checks and simulation on cc405c5

```
check_write_ports: 221 memories, 1230 write ports, 113 with reset flip-flops behind them, 113 excepted, 0 failing
check_cdc: 2503 crossing pins and blocks, 0 problems
check_control_sets: 51 control sets in the band (23 synchronous), 10197 flip-flops, limit 51
```

On 5a2c045's netlist the write-port check failed on 29 memories (the
framer's 28 banks and the staging copy) and the CDC check on the floor.
`make smoke` passed every bench (status_break 20, floor_offer 16), the
link_status board bench 132 checks, `make netlist-correlation` 17, `make
settings` 917 and 572 and `make board` 1,670, none failed. `make resets`
and `make reference` are in runs/2026-12-24-top-regressions-cc405c5.md.
The `--bad` variants of the top-level runs were not rerun.
