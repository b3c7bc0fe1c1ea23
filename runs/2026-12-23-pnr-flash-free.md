# The flash updater out of the band, 662a040's netlist, 2026-12-23

The heat map of seed 2 (runs/2026-12-23-pnr-lanes-top.md) put router2's
overuse in the left corner of the I/O band, where the flash updater's
1,508 cells lay on link 0's framer. The updater's pins and page EBR are at
the bottom edge, and it meets the band only through the registered
peripheral bus, so flow/floorplan.py now leaves board_units.flash free
(`make floorplan-check`, 5 passed; its held-block plant still holds the
updater's EBR to the band). The plan was run on 662a040's netlist with the
options of flow/pnr.sh, on the two seeds that diverged with the updater
in the band.

| Seed | Updater in the band (662a040 record) | Updater free |
|---|---|---|
| 2 | diverging, 1,462 overused wires at iteration 312 | 76 overused wires at iteration 110, then 2,577 at 180, stopped |
| 3 | diverging, 2,718 at iteration 117 | routed, iteration 130, router2 418 s |

Seed 3's clocks, no hold violation:

```
dp_clk        84.39 /  93.76  MISSED  (group FIFO LSR from dp_group_sync, solver y_d)
rgmii_rxc    123.03 / 125.00  MISSED  (frame ring write_ready)
sclk_left    107.39 / 125.00  MISSED  (framer start0 from bank_merged)
sclk_right   104.46 / 125.00  MISSED  (framer CRC fold)
sel_clk       76.84 /  75.00  met
tim_clk      141.34 / 125.00  met
tx_clk        95.79 / 125.00  MISSED  (390 failing: MDIO clock enables, sequencer
                                       seconds, bridge counter compares, tx_reset LSR)
check_crossings: 799 crossing nets, 2 problems (rx and tim reset requests,
spread 8.93 and 8.95 ns over 8.00)
```

One seed more routes, and seed 2 still does not, so the corner was one
cause of divergence and not the only one. The plan stays, and the next
runs are on the merged retiming of the tx_clk, dp_clk and sclk units.

![placement of seed 3 with the flash updater free](2026-12-23-pnr-flash-free.png)
