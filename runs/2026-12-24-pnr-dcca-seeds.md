# tx_reset on a primary clock network and the framer's byte selects, 2026-12-24

`make pnr-seeds` on main at 0168f61, whose netlist equals c683033's byte
for byte, gave the figures of runs/2026-12-23-pnr-seeds-c683033.md again:
seeds 2 and 4 routed, seeds 1 and 3 diverged in router2 and were stopped
after 125 and 160 iterations. On seed 2, 128 tx_clk LSR pins failed, worst
-1.608 ns, all of them loads of tx_reset (the link PHYs' start-up, the
decision builder, link status), which one flop drove to 3,319 pins.

Two netlists were then placed and routed with `make pnr-seeds` in a
worktree of their own:

- 3c499a0 puts a DCCA between tx_sync's last flop and tx_reset, brings back
  the framer's bank registers on the read pipeline's reset copy, and
  decodes the parser's header enables a cycle early. 39,385 LUT4, 44,370
  flip-flops, 8 DCCA.
- 73755ec takes each bank's word into its register under a per-byte copy
  of the bank select, so the merge is an OR of registered words, and loads
  an accepted request's source address a cycle after the decision. 39,898
  LUT4, 44,427 flip-flops.

nextpnr promoted the seven clocks to globals 0 to 6 and routed tx_reset on
global 7 on every seed.

| Clock | Target | 0168f61 s2 | 0168f61 s4 | 3c499a0 s2 | s3 | s4 | 73755ec s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 93.88 | 81.59 | 84.90 | 93.48 | 87.59 | 86.04 | 93.10 | 82.10 | 95.88 |
| tx_clk | 125 | 102.35 | 100.98 | 88.51 | 95.40 | 96.68 | 99.67 | 105.75 | 77.62 | 96.06 |
| sel_clk | 75 | 78.27 | 77.03 | 87.63 | 78.39 | 85.16 | 86.60 | 89.08 | 86.82 | 83.97 |
| rgmii_rxc | 125 | 124.04 | 144.11 | 109.67 | 117.62 | 117.25 | 145.52 | 137.68 | 124.56 | 124.61 |
| tim_clk | 125 | 159.57 | 139.53 | 138.77 | 127.70 | 138.64 | 141.10 | 145.14 | 151.56 | 154.87 |
| sclk_left | 125 | 123.50 | 91.65 | 115.18 | 110.25 | 116.84 | 151.29 | 137.16 | 139.55 | 168.44 |
| sclk_right | 125 | 132.45 | 121.11 | 110.83 | 103.64 | 128.55 | 137.76 | 157.33 | 149.43 | 158.30 |

Seed 1 of 3c499a0 sat in the final strict legalisation for 30 minutes and
was stopped. Every seed of 73755ec legalised and routed, router2 in 65 to
90 iterations (348 to 385 s), the first netlist to route on all four. No
run had a hold violation, and the crossing check found 0 problems of 799
nets on each routed seed.

tx_reset now arrives at all 3,319 pins at once, 1.76, 2.44 and 1.92 ns
after the edge on seeds 2 to 4 of 3c499a0, and no tx_clk LSR pin fails on
any seed. nextpnr times the global as 0 ns, so these figures leave out the
network's insertion delay (doc/clocks.rst, Resets). flow/check_globals.py,
which flow/pnr.sh now runs with an assumed 3.0 ns insertion, fails on
every seed because twelve synchronizer D inputs also hang on the global,
reached through general wires that are timed as 0 ns too:

```
check_globals: global 7: tx_reset
check_globals: FAIL tx_reset: 18 general routing wire(s) after the DCCA, first H02W0201, which nextpnr times as 0 ns
check_globals: FAIL tx_reset: 12 sink(s) other than an LSR pin, first ethernet.counts_cross.dst_reset_sync.meta_TRELLIS_FF_Q.M
```

The bank registers of 3c499a0 made both sclk clocks worse on every seed.
The select flop of each bank fed 32 AND terms in front of the merge, and on
seed 2 that one net took 7.15 ns of routing from (12,15) to (5,17). With
the per-byte selects of 73755ec, sclk_left and sclk_right meet on all four
seeds with 0.71 to 2.06 ns to spare.

What tx_clk misses on 73755ec is logic in the MDIO master and the Ethernet
port, the groups that the tx reset copies' branch had fixed besides the
copies, and a few more that sit across the band:

```
tx_clk, seed 2 (report worst -1.456 ns)
   71  -1.456  phy_mdc  (CE)
   13  -1.396  phy_reset_n  (CE)
    2  -1.395  ethernet.bridge.fallback_valid
   14  -1.117  ethernet.bridge.counter_pending
tx_clk, seed 4 (report worst -2.410 ns)
   96  -2.410  phy_mdc  (CE)
    1  -1.714  sequencer.gen_copy[0].link_enable  (from the bridge's table_settled)
   32  -1.552  ethernet.per_write_data  (CE, the peripheral window's load)
```

dp_clk misses by 0.075 ns on seed 2 (a candidate store's coefficient read)
and by up to 1.5 ns on seeds 1 and 3 (the solver's op registers and a
framer buffer's write data).

flow/timing_paths.py disagreed with the report on seed 4's dp_clk (0.540
against 0.236 ns), because its setup table had no entry for a LUT RAM's
write enable, where that path ends. The table now has it (0.329 ns) and the
EBR's data inputs (0.198 ns).

![placement of 73755ec, seed 2](2026-12-24-pnr-dcca-seeds.png)
