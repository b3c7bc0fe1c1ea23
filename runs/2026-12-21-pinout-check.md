# Pinout and clock plan check, 2026-12-21

We placed and routed the frozen pinout with the real clocking primitives
before any RTL existed, to find out whether the PLL, ECLKSYNCB, CLKDIVF and
ODDRX2F structure of both links is legal on the chosen pins and whether the
LPF is taken as written.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, Project Trellis ecppack
and ecppll 1.4-12-ge821bcb, Python 3.11.7, pytest 9.2.0.

## Commands

```
yosys -q -p "read_slang tests/constraints/pin_top.sv /usr/local/share/yosys/ecp5/cells_bb.v --top pin_top; \
             synth_ecp5 -top pin_top -json build/pins/pin_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json build/pins/pin_top.json \
             --lpf constraints/mimo.lpf --write build/pins/routed.json -l build/pins/nextpnr.log -q
python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log build/pins/nextpnr.log \
             --netlist build/pins/pin_top.json --routed build/pins/routed.json
ecppack --compress build/pins/pin_top.config build/pins/pin_top.bit
python3 -m pytest tests/constraints -q
```

The pytest run does the synthesis, place and route and all checks. It passed
22 tests in 14 s, of which nextpnr takes about 6 s on one core.

## Results

nextpnr accepted the LPF with no warning. Lines from its log:

```
Info: Promoted 'eclk_left' to bank 7 ECLK0.
Info: Promoted 'eclk_right' to bank 2 ECLK0.
Info:     Input frequency of PLL 'link_pll_left' is constrained to 125.0 MHz
Info:     Input frequency of PLL 'core_pll' is constrained to 25.0 MHz
Info:     promoting clock net rgmii_rxc$TRELLIS_IO_IN to global network
Info:     promoting clock net tim_clk$TRELLIS_IO_IN to global network
Info:     trying dedicated routing for edge clock source pll_left
Info:     trying dedicated routing for edge clock source pll_right
Info: Max frequency for clock '$glbnet$dp_clk': 403.71 MHz (PASS at 93.76 MHz)
Info: Program finished normally.
```

The sites and routes in the routed design:

| Net or cell | Site or route |
|---|---|
| core_pll | X2/Y94/EHXPLL_LL |
| link_pll_left | X1/Y4/EHXPLL_UL |
| link_pll_right | X125/Y4/EHXPLL_UR |
| eclk_sync_left, clock_divider_left | X0/Y46/ECLKSYNC0_BK7, X0/Y46/CLKDIV0 |
| eclk_sync_right, clock_divider_right | X126/Y46/ECLKSYNC0_BK2, X126/Y46/CLKDIV0 |
| pll_left | JCLKOP_PLL, G_JULCPLL0CLKOP, ECLKI0, ECLKI_ECLKSYNC0 |
| pll_right | JCLKOP_PLL, G_JURCPLL0CLKOP, JECLKI0, ECLKI_ECLKSYNC0 |
| clk25 | JPADDIC_PIO, JREFCLK1_3, REFCLK1, PLLREFCS, CLKI_PLL |
| rgmii_rxc | JPADDIA_PIO, JINCK, G_JPCLKT00, TDCC2 |
| tim_clk | JPADDIA_PIO, JINCK, G_JPCLKT61, LDCC1 |

Every edge clock runs from its PLL to ECLKSYNCB over the corner's PLL output
wire, and every clock pin reaches its PLL or DCC without general routing. The
text configuration carries PIOA.DIFFRESISTOR 100 on the LVDS inputs,
PIOB.OPENDRAIN ON on reconfig_n and BANK.LVDSO ON in the link banks, and
ecppack packed it. All seven core and link clocks with loads passed at their
LPF frequency in the pin test, which says nothing about the real design.

## What changed on the way

| Attempt | Seen | Change |
|---|---|---|
| FEEDBK_PATH=CLKOP on all PLLs | PLL feedback routed through JF0 and V02S wires | INT_OP feedback |
| Link PLLs placed by nextpnr | right link PLL at X124/Y94/EHXPLL_LR | BEL attribute on every PLL |
| DRIVE=8 on 2.5 V outputs | "Trellis limitation: DRIVE can only be set on 3V3 IO pins" | DRIVE only on 3.3 V pins |
| tim_clk with few loads | not promoted, 40 general routing wires | test top given more tim_clk loads |
| ecppll for 125, 93.75, 75 MHz | 625 MHz VCO, 104.167 and 78.125 MHz | dividers set by hand, derived by nextpnr |

The routed check was run on the earlier routed design (CLKOP feedback, few
tim_clk loads) and failed on pll_left, pll_right and tim_clk, as it should.

Planted inputs, each seen to fail: two RXD LOCATE lines swapped, dp_clk
93.75 to 9.375 MHz, an IO_TYPE changed, a missing, an extra and an unparsed
statement, a missing semicolon, a dropped DIFFRESISTOR, an LVDS port on a B
pin, a wrong bank, an unknown ball, rgmii_rxc off its PCLK pin, a missing
I/O database, a log with an overridden frequency or a missing pin, a netlist
with an extra port, a fabric wire on pll_left and the right link PLL at the
wrong corner. By hand, nextpnr was also seen to warn only ("net 'no_such_net'
does not exist in design, ignoring clock constraint"), to report a 375 MHz
VCO as information only, and to stop with "Unable to route edge clock source
... using dedicated routing" when ECLKSYNCB was fed from a flop.

## Not checked

The PFD limits of EHXPLLL and the jitter of the cascaded link PLLs were not
checked by any tool. The vendor's ECLKSYNCB and CLKDIVF start-up sequence was
not read. No interface timing budget was computed here. The pin test has none
of the real logic, so its timing figures do not predict closure. Nothing ran
on hardware, and the board assumptions in the pinout document are unverified.
