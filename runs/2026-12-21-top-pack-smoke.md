# Full-chip packing and routing smoke of mimo_top, 2026-12-21

We synthesized the real top level with its clock_reset, timing, link and
Ethernet units, and packed and routed it against the LPF, to see that the
pins, the three PLLs and both edge clocks are taken as the pinout intends.
The lanes do not exist yet, so a stand-in lane_array with the ports of
doc/units.rst and a few flops on each clock was used. It is kept in the build
folder and is not committed. rtl/ethernet was taken from the working tree,
where it is not yet committed. Timing figures of this run therefore say
nothing about the finished image.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit b74c81a
for rtl/timing, rtl/link and rtl/top.

## Commands

```
yosys -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v <rtl files> lane_array_stub.sv --top mimo_top; \
          synth_ecp5 -nowidelut -top mimo_top -json build/timing/top/mimo_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/timing/top/mimo_top.json \
             --lpf constraints/mimo.lpf --pack-only --log build/timing/top/pack.log
python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log build/timing/top/pack.log \
             --netlist build/timing/top/mimo_top.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 1 --json build/timing/top/mimo_top.json \
             --lpf constraints/mimo.lpf --seed 1 --timing-allow-fail --write build/timing/top/routed.json \
             --log build/timing/top/route.log
python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log build/timing/top/route.log \
             --netlist build/timing/top/mimo_top.json --routed build/timing/top/routed.json
```

`--timing-allow-fail` was given only so that the routed design was written
for the clock routing check whatever the timing, and `-v cells_bb.v` because
read_slang does not know the ECP5 primitives otherwise.

## Results

Packing accepted every LPF line. All ten FREQUENCY lines found their net and
no line was reported as unmatched. Both constraint checks passed:

```
check_constraints: PASS, constraints/mimo.lpf matches the tables (42 ports, 10 clocks, nextpnr log
build/timing/top/route.log, netlist build/timing/top/mimo_top.json, routing build/timing/top/routed.json)
```

Lines from the routing log:

```
Info: Promoted 'eclk_left' to bank 7 ECLK0.
Info: Promoted 'eclk_right' to bank 2 ECLK0.
Info:     Derived frequency constraint of 250.0 MHz for net eclk_left$eclk7_0
Info:     trying dedicated routing for edge clock source pll_clock[0]
Info:     trying dedicated routing for edge clock source eclk_left
Info: Max frequency for clock               '$glbnet$sclk_left': 134.52 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$sclk_right': 139.55 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock   '$glbnet$tim_clk$TRELLIS_IO_IN': 144.18 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$tx_clk': 125.69 MHz (PASS at 125.00 MHz)
```

No "general routing will be used" line appeared, so both edge clocks run on
dedicated wires, and the routed check confirmed the PLL sites and the clock
pin paths. Use: 9,824 LUT4, 9,723 FF, 36 DP16KD, 3 EHXPLLL, 10 IOLOGIC for the
ODDRX2F cells.

## What failed and what changed

The first routed run, before commit b74c81a, reached 120.1 MHz on sclk_left
and 112.6 MHz on tx_clk. Its sclk_left path started at the framer reset flop,
whose net reaches every framer flop, went through command_ready into the state
machine and took 8.3 ns. The framer and the reference monitor now take their
ready from a flop of their own. The tx_clk paths of both runs are in the
Ethernet port. The first netlist also had phy_mdio as an output, because its
driver was always off, and the netlist check failed on it. The output enable
is now a kept flop, so the pad stays bidirectional.

A second synthesis and pack used the lanes as found in the working tree
(rtl/lane, partly not yet committed) instead of the stand-in, with the same
commands. It packed, and the constraint check on the pack log and netlist
passed. nextpnr counted 71,133 LUT4 (85 %, with carry and RAM LUTs), 59,164
FF, 176 DP16KD and 104 MULT18X18D. That LUT figure is well above the plan's
estimate of 64 % and is reported here because it was seen, not analysed.

Not run: other seeds, and place and route with the real lanes.
