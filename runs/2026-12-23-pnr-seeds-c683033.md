# dp_clk met on the full device, c683033, 2026-12-23

The netlist of c683033: 662a040's RTL with the solver's op generator, the
rebuild's flags and the lane's group stage retimed
(runs/2026-12-23-ooc-solver-dp.md), the link sequencer's abort at a link
reset during fallback, and the flash updater out of the I/O band
(runs/2026-12-23-pnr-flash-free.md). 61,490 TRELLIS_COMB of 83,640 (73 %),
43,443 flip-flops, 182 EBR, 96 MULT18X18D. Seeds 1 to 4 were placed and
routed with the options, floorplan and nextpnr command of flow/pnr.sh,
from a worktree whose synthesized netlist is byte for byte the one that
`make synth` writes on c683033 (same MD5), and the checks of flow/pnr.sh
were run by hand on the results. `make pnr-seeds` itself was not run on
this commit.

| Clock | Target | Seed 2 (committed) | Seed 4 | 662a040 seed 4 |
|---|---|---|---|---|
| dp_clk | 93.75 | 93.88 met | 81.59 | 83.5 |
| tx_clk | 125 | 102.35 | 100.98 | 102.8 |
| sel_clk | 75 | 78.27 met | 77.03 met | 83.6 |
| rgmii_rxc | 125 | 124.04 | 144.11 met | 137.2 |
| tim_clk | 125 | 159.57 met | 139.53 met | 132.7 |
| sclk_left | 125 | 123.50 | 91.65 | 84.1 |
| sclk_right | 125 | 132.45 met | 121.11 | 138.6 |

Seeds 2 and 4 routed (router2 113 and 158 iterations, 541 s each), no
hold violation, and the crossing check passed on both: 799 crossing nets,
0 problems, the reset requests' spread within one launch at most 2.54 ns.
Seeds 1 and 3 diverged (2,986 overused wires at iteration 120 and 2,760
at 160) and were stopped. All four left the strict legaliser within about
five minutes.

This is the first run in which dp_clk meets on the device, on the
committed seed. Seed 2 misses rgmii_rxc by 0.062 ns (the parser's source
field enable) and sclk_left by 0.097 ns (framer start0 from its bank
merge). tx_clk leads the misses with 400 failing endpoints:

```
tx_clk, seed 2 (report worst -1.770 ns)
  16  -1.770  ethernet.bridge.counter_pending  (DI, counter compare)
  78  -1.618  phy_mdc  (CE)
   4  -1.608  gen_link[0].phy.eclk_stop, gear_reset  (LSR from tx_reset)
  18  -1.601  ethernet.decisions.frame_done  (LSR from tx_reset)
   2  -1.594  ethernet.decisions.body_take
   7  -1.508  ethernet.bridge.fallback_valid
```

These are the groups that the tx reset copies, the MDC edge flops and the
decision builder's body flag address (runs/2026-12-23-ooc-tx-reset.md),
which were taken out again because the legaliser stalled with them
(runs/2026-12-23-pnr-legaliser.md). flow/timing_paths.py fails on tx_clk:
it takes clocks.tx_sync.chain's asynchronous set from core_down (-2.775 ns)
for a timed path, because that net no longer carries the async_reset name
by which the script leaves such inputs out, while nextpnr does not count
it. `flow/check_constraints.py` reports only the three missed clocks.

![placement of seed 2](2026-12-23-pnr-seeds-c683033.png)
