# make pnr-seeds and the fallback image's seeds on 1f26edf, 2026-12-25

1f26edf differs from ecb60b1 (runs/2026-12-24-pnr-seeds-ecb60b1.md) only
in the link framer, which holds command_ready low from an abort until the
first copy's last payload word, so that a fallback pair's first copy always
goes out whole. The change adds one flip-flop per framer (first_copy) and
widens command_ready's input. `make synth` gave 44,625 flip-flops (two
more than ecb60b1), 182 EBR and 96 MULT18X18D, and the fallback synthesis
7,522 LUT4. `make pnr-seeds` and flow/pnr_fallback.sh 1 to 4 ran side by
side on those netlists, with the top-level runs and three testbench
sessions sharing the machine. b79a11b later changed one comment of
link_framer.sv and was not placed.

## Full image

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | ecb60b1 seed 2 |
|---|---|---|---|---|---|---|
| dp_clk | 93.75 | not routed | 81.73 | 84.75 | 86.51 | 80.55 |
| tx_clk | 125 | not routed | 87.58 | 101.90 | 92.20 | 90.24 |
| sel_clk | 75 | not routed | 90.90 | 84.09 | 80.20 | 87.18 |
| rgmii_rxc | 125 | not routed | 123.41 | 111.81 | 102.59 | 126.68 |
| tim_clk | 125 | not routed | 146.69 | 159.52 | 146.05 | 161.86 |
| sclk_left | 125 | not routed | 145.58 | 140.23 | 139.72 | 166.03 |
| sclk_right | 125 | not routed | 157.95 | 169.58 | 152.37 | 157.68 |

Seeds 2 to 4 legalised and routed (router2 310 to 377 s) with no hold
violation, and check_globals passed on each. No seed meets every clock:
tx_clk, dp_clk and rgmii_rxc miss on all three. Seed 1 legalised, but
router2 did not converge. Its overused wires fell to 140 at iteration 36
and then grew, to 320 at iteration 65 and 10,561 at iteration 95, where
the run was stopped after about 35 minutes of routing. After iteration 36
the other seeds never had more than 74 overused wires, and they were clear
at iterations 126, 65 and 87. A seed that does not
route is new against ecb60b1 and cc405c5, where all eight routed. Only the
framer changed, so this is read as the seed-to-seed spread, not traced.

On seed 2 tx_clk misses on the decision builder's ready flag and body take
as before, dp_clk on the lanes' decision FIFO write data and a solver clock
enable, and rgmii_rxc by 0.10 ns on rx_reset's LSR fan-out:

```
tx_clk, seed 2 (report worst -3.418 ns)
   35  -3.418  ethernet.decision_ready
    1  -3.418  ethernet.decisions.body_take
dp_clk, seed 2 (report worst -1.570 ns)
    1  -1.570  lanes.decision_fifo.memory.0.14  (WD from ...memory.0.14$RAMW_SLICE)
    8  -1.019  lanes.lanes[3].lane_unit.solver.y_d  (CE)
rgmii_rxc, seed 2 (report worst -0.103 ns)
    8  -0.103  ethernet.destination_cross.held  (LSR from clocks.rx_reset_TRELLIS_FF_Q)
```

Both sclk clocks meet on every routed seed. The framer's new logic shows
on seeds 2 and 3 as the worst sclk path, from a ring group's take flag to
its turn flag (6.33 and 7.13 ns against 8 ns).

The crossing check passes on seed 2 (863 nets) and fails on seeds 3 and 4,
where rx_reset reaches a tx_clk synchronizer 9.34 and 8.02 ns after its
launch (README known issue 18). nextpnr again named none of the fallback
weights' nets after tx_clk in the full image.

Seed 1's sign-off line reads `nextpnr 143, constraints 0, timing 1,
crossings 0, globals 0, paths 0`. nextpnr wrote no new report, and the
checks after it read the report and routed design that ecb60b1's run had
left in build/pnr/seed1, so those zeros belong to ecb60b1 (README known
issue 21).

![placement of 1f26edf, seed 2](2026-12-25-pnr-seeds-1f26edf.png)

## Fallback image

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| tx_clk | 125 | 159.49 | 148.52 | 155.64 | 144.36 |
| rgmii_rxc | 125 | 184.81 | 188.79 | 186.43 | 172.68 |
| tim_clk | 125 | 207.17 | 190.99 | 190.48 | 209.95 |
| sclk_left | 125 | 209.91 | 196.46 | 169.58 | 181.55 |
| sclk_right | 125 | 218.77 | 191.39 | 204.16 | 203.13 |

Every seed met every clock with no hold violation and passed the
constraint check, the crossing check, check_globals with the report and
timing_paths, and was packed:

```
check_crossings: tx -> sclk_left fallback weights: 1024 nets, 1.00 to 2.96 ns
check_crossings: tx -> sclk_right fallback weights: 1024 nets, 0.96 to 2.69 ns
check_crossings: 2503 crossing nets, 0 problems
check_globals: 8 globals, 0 problems
pnr_fallback seed 1: nextpnr 0, constraints 0, timing 0, crossings 0, globals 0, paths 0
```

Over the four seeds the fallback weights arrive in 0.96 to 3.38 ns.

## Netlist checks

Run by hand on 1f26edf's netlist:

```
check_control_sets: 51 control sets in the band (23 synchronous), 10220 flip-flops, limit 51
check_cdc: 2503 crossing pins and blocks, 0 problems
check_write_ports: 221 memories, 1230 write ports, 113 with reset flip-flops behind them, 113 excepted, 0 failing
check_floorplan: 5 passed, 0 failed
```
