# Lane and tx_clk retiming with the I/O band, 2026-12-23

`make pnr-seeds` on 662a040: the lane's dp_clk retiming
(runs/2026-12-23-ooc-dp-retime.md) and the tx_clk retiming
(runs/2026-12-23-ooc-tx-retime.md) merged, flow/pnr.sh placing with
`io-band=19 selectors-low hard-low lanes-top` and the clock and reset block
free again. 61,464 TRELLIS_COMB of 83,640 and 43,409 flip-flops. Seeds 1
and 4 routed (router2 iterations 186 and 200, 409 and 463 s). Seeds 2 and
3 were diverging, 1,462 overused wires at iteration 312 and 2,718 at 117,
and were stopped so that the checks of the landing could run.

| Clock | Target | Seed 1 | Seed 4 | b49a105 seed 4, before the band |
|---|---|---|---|---|
| dp_clk | 93.75 | 79.9 | 83.5 | 87.5 |
| tx_clk | 125 | 78.5 | 102.8 | 94.0 |
| sel_clk | 75 | 82.3 | 83.6 | 85.5 |
| rgmii_rxc | 125 | 111.8 | 137.2 | 131.5 |
| tim_clk | 125 | 154.1 | 132.7 | 132.9 |
| sclk_left | 125 | 111.9 | 84.1 | 147.6 |
| sclk_right | 125 | 119.7 | 138.6 | 134.4 |

No hold violation on either seed. check_crossings found 799 crossing nets
on both, with four problems on seed 1 and two on seed 4, all of one kind:
the asynchronous reset requests of clock_reset's rx, tim, sclk_left and
sclk_right synchronizers reach the flops of their chains with a spread of
8.17 to 9.73 ns, over one destination period of 8 ns.

Seed 4 has the best tx_clk yet, 102.8 MHz with 274 failing endpoints
(809 on b49a105): the sequencer's commands, the bridge's decodes and the
decision builder's memory write no longer lead. What is left:

```
tx_clk, seed 4 (worst -1.727 ns)
  62  -1.727  link_health.gen_link[0].last_valid  (DI, status time-out counter)
   2  -1.324  ethernet.decisions.body_take
  79  -1.246  phy_mdc  (CE)
   1  -1.005  accept_cross.acknowledge_sync.reset  (LSR from clocks.core_down)
tx_clk, seed 1 (worst -4.738 ns)
 176  -4.738  link_health.status_lost  (LSR from tx_reset)
  13  -3.285  gen_link[0].phy.ready  (LSR from tx_reset)
 106  -3.034  ethernet.decisions.intake_next  (LSR from tx_reset)
dp_clk, seed 4 (worst -1.316 ns)
   3  -1.316  lanes[2].solver.slot_b_address  (the solver's op generator)
sclk_left, seed 4 (worst -3.895 ns)
   8  -3.895  gen_link[0].framer.start0  (DI from bank_merged)
```

On seed 1 tx_clk is held by the tx_reset net: one flop (synthesis merged
it with accept_cross's synchronizer, hence its name) drives the link
status unit, the link PHYs, the command crossings and the decision builder
across the whole band. The kept per-unit copies that the monitor, the
sequencer and the board units now have are needed in these units too. On
dp_clk the solver's op generator, the lane's worst path out of context,
now leads; on seed 1 dp_clk fell to 79.9 MHz. The framer's start0 from its
bank select through the merged bank data (sclk_left, seed 4) misses by 3.9
ns although the framer alone meets 218 MHz, so its two buffers' EBRs and
its logic were placed apart.

![placement of seed 4](2026-12-23-pnr-seeds-662a040.png)
