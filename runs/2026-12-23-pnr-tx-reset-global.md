# tx_reset on a primary clock network, trial placement, 2026-12-23

The plan for the tx reset puts tx_reset on a global through a DCCA. The RTL
has no DCCA yet, so we took `make synth`'s netlist of main (0168f61), added
one DCCA cell (clocks.tx_reset_buffer, CE tied high) driven by tx_reset's
flop and moved tx_reset's 3,307 LSR pins onto its output
(tx_reset_global). The 12 synchronizer D inputs stayed on the flop's net.
The netlist was placed and routed with flow/pnr.sh's nextpnr options on
seed 2, the committed seed, outside the make target.

nextpnr promoted the DCCA's net first and the seven clocks after it, and
routed the globals in the reverse order:

```
Info:     routing clock net $glbnet$tim_clk$TRELLIS_IO_IN using global 0
Info:     routing clock net $glbnet$sclk_right using global 1
Info:     routing clock net $glbnet$sclk_left using global 2
Info:     routing clock net $glbnet$rgmii_rxc$TRELLIS_IO_IN using global 3
Info:     routing clock net $glbnet$tx_clk using global 4
Info:     routing clock net $glbnet$sel_clk using global 5
Info:     routing clock net $glbnet$dp_clk using global 6
Info:     routing clock net tx_reset_global using global 7
```

Global 7 is the last one that nextpnr gives a net driving non-clock pins,
and one that the PLC tile's LSR muxes take directly. The strict legaliser
finished on 60,014 cells within about 13 minutes of the start, so the DCCA
adds no control set that stalls it (flow/check_control_sets.py counts 48
sets in the band with and without it).

router2 did not converge. It had 29 overused wires at iteration 113, where
seed 2 of c683033 finished, and then diverged. We stopped it after about 30
minutes of routing.

| Netlist, seed 2 | Legaliser | router2 |
|---|---|---|
| c683033 (runs/2026-12-23-pnr-seeds-c683033.md) | about 5 minutes | routed in 113 iterations |
| main with a DCCA in front of tx_reset | within 13 minutes | 29 overused at iteration 113, 1,867 at iteration 474, stopped |

```
Info:     iter=113 wires=1303737 overused=29 overuse=29 archfail=NA
Info:     iter=474 wires=1323331 overused=1867 overuse=1879 archfail=NA
```

The cause of the divergence was not traced, and one seed says little,
since seeds 1 and 3 of c683033 diverged too. No timing, crossing or global
check ran, because nextpnr wrote no routed design. The small designs that
show the rest of the behaviour (a skipped global with eight clocks, a low
global with two, the global timed as 0 ns) are described in
doc/design_review.rst, review of the tx reset on a primary clock network.
