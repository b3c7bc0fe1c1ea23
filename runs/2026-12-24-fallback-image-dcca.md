# Fallback image with tx_reset on a primary clock network, 2026-12-24

The fallback image shares clock_reset with the full image, so its tx_reset
now also leaves tx_sync through the DCCA. The netlist is the RTL of
65da513 (the DCCA, the framer's per-byte bank selects and the tx logic
fixes, before the MDIO master's reset_hold flop): 7,507 LUT4, 10,159
flip-flops, 20 EBR. flow/pnr_fallback.sh, now with flow/check_globals.py
after the summary, ran seeds 1 to 4 side by side.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 733ddfb |
|---|---|---|---|---|---|---|
| tx_clk | 125 | 131.84 | 149.08 | 141.32 | 158.53 | 137.9 to 145.2 |
| rgmii_rxc | 125 | 176.55 | 175.28 | 182.85 | 177.78 | |
| tim_clk | 125 | 200.92 | 181.59 | 194.44 | 195.27 | |
| sclk_left | 125 | 194.44 | 188.08 | 214.59 | 202.84 | |
| sclk_right | 125 | 211.77 | 207.81 | 178.48 | 165.76 | |

dp_clk and sel_clk hold only the reset group's chains (410 to 545 MHz).
Every clock meets on every seed, with no hold violation, and the
constraint check passes. tx_reset took global 7 here as well. The flow
still fails on every seed, because check_globals finds tx_reset's eight
synchronizer D inputs on the global, reached through 11 to 16 general
wires that nextpnr times as 0 ns:

```
check_globals: FAIL tx_reset: 14 general routing wire(s) after the DCCA, first H02W0001, which nextpnr times as 0 ns
check_globals: FAIL tx_reset: 8 sink(s) other than an LSR pin, first ethernet.counts_cross.dst_reset_sync.meta_TRELLIS_FF_Q.M
```

No bitstream was packed, since the script stops before ecppack when a
check fails. The fallback flow runs no crossing check.

![placement of the fallback image, seed 2](2026-12-24-fallback-image-dcca.png)
