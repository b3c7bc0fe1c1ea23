# Routed diagnostics of the retiming branches before they merged, 2026-12-23

Two throwaway integrations, made to see which paths the retiming branches
left before they were done. Neither commit was kept: each was main plus
the branches' heads of the moment, merged in a scratch worktree. nextpnr
was run with the options of flow/pnr.sh at two threads, on seeds 1 and 2
(first integration also with router2's heat map on seeds 1, 3 and 4).

| Integration | Base and branches | Synthesis | Result |
|---|---|---|---|
| first, 03:25 | e9cd495 with lane-dp, link-timing, lane-rx and tx-periph at their first commits (merge 782efbd) | 38,681 LUT4, 44,354 flip-flops | seed 1 routed (heat-mapped run); seeds 2, 3 and 4 diverged and were stopped |
| second, 05:15 | a3b488e with lane-dp, link-timing, lane-rx and reset-rtl (merge 785fac3) | 38,747 LUT4, 45,075 flip-flops | seeds 1 and 2 diverged (overuse 6,950 and 8,935 when stopped); the heat-mapped seeds 3 and 4 were stopped in placement |

Seed 1 of the first integration, flow/timing_paths.py:

```
dp_clk      84.93 MHz  worst -1.108 ns   94 failing  (stage_noise, solver ops_first)
sel_clk     59.67 MHz  worst -3.425 ns    3 failing  (group_fifo WD from the info table's EBR)
rgmii_rxc  103.68 MHz  worst -1.645 ns   31 failing  (cand_wr_* enables in the request parser)
sclk_left   89.26 MHz  worst -3.203 ns  141 failing  (framer start0, sclk_left_reset LSR)
sclk_right  96.20 MHz  worst -2.395 ns  122 failing  (sclk_right_reset LSR into the framer)
tim_clk    121.94 MHz  worst -0.201 ns    4 failing
tx_clk      73.72 MHz  worst -5.565 ns 2,671 failing (PHY reset and MDIO enables, link status,
                                                      sequencer fallback copy enable, 1,146)
```

These lists decided three changes made on main outside the branches: the
request parser's word kinds decoded a cycle ahead (3d9848f), a register in
front of the selector's group FIFO (285ded3) and the framer's local reset
copies (682f9db). The heat map of seed 4 at iteration 35 put 34 % of the
overuse in the band under the RGMII pins and 56 % in the middle band, and
the bridge's fallback table nets (fallback[], 110 of 462 on the bridge)
carried the most of the bridge's share; that decided the fallback table
change (Plan F2).

Not kept: the scratch worktrees and their build folders were deleted
before this record was written, so no placement picture of the routed
seed exists and the figures above are those printed during the session.
