# Every clock but tx_clk on the committed seed, 73274da, 2026-12-24

The netlist of 73274da adds the tx logic fixes (runs/2026-12-24-ooc-tx-logic.md)
and the MDIO master's reset_hold flop to 73755ec
(runs/2026-12-24-pnr-dcca-seeds.md): 39,913 LUT4, 44,487 flip-flops, 182
EBR, 96 MULT18X18D, 8 DCCA, and 47 control sets in the band. `make
pnr-seeds` ran in a worktree at 73274da with flow/pnr.sh as committed in
80c6f78, which adds check_globals; the RTL, synthesis script, constraints
and floorplan are those of the commits after it. The merge before the MDIO
flop (65da513's RTL) was routed on the same four seeds first.

| Clock | Target | 65da513 s1 | s2 | s3 | s4 | 73274da s1 | s2 (committed) | s3 | s4 |
|---|---|---|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 91.24 | 93.18 | 87.94 | 86.78 | 81.65 | 96.02 | 83.39 | 88.04 |
| tx_clk | 125 | 101.01 | 95.29 | 84.65 | 92.70 | 99.22 | 98.87 | 96.06 | 100.38 |
| sel_clk | 75 | 81.42 | 85.66 | 78.65 | 88.91 | 86.10 | 84.91 | 92.23 | 87.65 |
| rgmii_rxc | 125 | 122.06 | 108.91 | 112.25 | 134.05 | 110.10 | 133.74 | 104.41 | 115.00 |
| tim_clk | 125 | 131.46 | 146.09 | 160.57 | 152.04 | 144.89 | 157.33 | 146.33 | 149.28 |
| sclk_left | 125 | 140.77 | 175.62 | 138.62 | 149.16 | 131.68 | 149.25 | 150.60 | 151.98 |
| sclk_right | 125 | 161.71 | 152.21 | 161.58 | 152.60 | 137.74 | 151.63 | 174.34 | 155.16 |

Every seed of both netlists legalised and routed, router2 in 70 to 97
iterations (400 to 500 s), with no hold violation and the crossing check at
0 problems of 799 nets. On the committed seed every clock but tx_clk meets:
dp_clk for the second time on that seed, rgmii_rxc with 0.52 ns to spare.
The sclk clocks meet on all eight runs. check_globals fails on every seed
with the twelve synchronizer sinks of tx_reset's global (README known issue
14), and check_constraints with the missed clocks.

The MDC enable left the top of the tx_clk list on seed 2 with the edge
flops, and the bridge's counter and fallback groups are gone. What is left
is the decision builder, which spans the band between the records EBR and
the MAC, and link status into the peripheral window:

```
tx_clk, seed 2 (report worst -2.114 ns)
   27  -2.114  ethernet.decision_ready
    1  -1.655  ethernet.decisions.body_take
    3  -1.477  ethernet.decisions.slot_dropped  (CE)
   14  -1.284  ethernet.decisions.record_target  (CE from record_start)
   12  -1.131  board_units.link_reg_valid  (from link_health's fault count)
tx_clk, seed 1 (report worst -2.079 ns)
   16  -2.079  ethernet.decisions.record_target  (CE from record_start)
   32  -1.922  ethernet.bridge.taken_sum  (from a LUT RAM's read)
   33  -0.950  phy_mdc  (CE)
```

On the other seeds dp_clk misses by 0.69 to 1.58 ns (a rebuild's channel
write data, the framer's EBR writes from the dp_clk side of its buffers,
the solver's operand registers), and rgmii_rxc by 0.70 to 1.64 ns (rx_reset
into the parser and the crossings, the parser's source field).

![placement of 73274da, seed 2](2026-12-24-pnr-seeds-73274da.png)
