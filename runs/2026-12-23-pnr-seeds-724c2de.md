# Lane retiming with the I/O band, 2026-12-23

`make pnr-seeds` on 724c2de: the lane's dp_clk retiming
(runs/2026-12-23-ooc-dp-retime.md) merged, and flow/pnr.sh placing with
`io-band=19 selectors-low hard-low lanes-top`, with the clock and reset
block held to the band as well. Seeds 3 and 4 routed. Seeds 1 and 2 were
still routing at router2 iterations 293 and 273, with 92 and 18 overused
wires, and were stopped to place the next netlist.

| Clock | Target | Seed 3 | Seed 4 |
|---|---|---|---|
| dp_clk | 93.75 | 84.0 | 91.1 |
| tx_clk | 125 | 83.2 | 79.4 |
| sel_clk | 75 | 68.1 | 85.6 |
| rgmii_rxc | 125 | 124.5 | 115.0 |
| tim_clk | 125 | 170.2 | 132.5 |
| sclk_left | 125 | 112.8 | 115.9 |
| sclk_right | 125 | 124.6 | 132.8 |

No hold violation on either seed. check_crossings found 799 crossing nets
on both, with no problem on seed 4 and one on seed 3 (the rx reset
synchronizer's asynchronous request, spread 8.57 ns against 8.00).

On seed 4 dp_clk fails on 13 endpoints only, the worst a correlation
engine's adder input at -0.315 ns; the solver's decision read and the
noise lookup of the earlier runs are gone. On seed 3 dp_clk and sel_clk
fail on the dp and sel group resets, which the clock and reset block now
drove from the band, 60 rows above the lanes' group FIFOs and the matrix
release (dp_clk -1.242 ns, sel_clk -1.346 ns). The block left the band
again after this run.

Putting the candidate stores in the top EBR rows brought rgmii_rxc to
124.5 MHz on seed 3, where it misses only on rx_reset into the parser's
source registers (-0.030 ns); on seed 4 the same rx_reset paths miss by
0.697 ns.

tx_clk misses by 4.6 ns on seed 4, in the register bridge's counter read
(counter_base from its LUT RAM, -4.592 ns; counter_pending -3.619 ns),
the sequencer's command registers (command_target -3.940 ns) and the
bridge's fallback_valid. These are the paths of the tx_clk retiming merged
next.

![placement of seed 4](2026-12-23-pnr-seeds-724c2de.png)
