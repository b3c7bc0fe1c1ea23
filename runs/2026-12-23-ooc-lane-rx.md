# The lane's rx_clk side out of context and on the full device, 2026-12-23

On the full image rgmii_rxc met on one routed seed of three (best 130.9 MHz
on d09841b, runs/2026-12-23-pnr-seeds.md). The worst rgmii_rxc path of seed
3, 7.64 ns, ran from lane 2's candidate store write index at (37,65) over
4.99 ns of routing to a LUT at (57,86) and through one more LUT into a valid
flag. The write index was decoded into the 96 flags in the same cycle, and
the flags sat in another part of the lane's strip than the store's write
register. Earlier runs were limited by rx_reset into the same store's write
port.

Two commits change the store. 2ac3650 decodes the index into registered
strobes (two clear strobes, twelve row strobes, eight column strobes) that
each flag reads through one LUT, and gives each lane its own registered copy
of rx_reset. On the full device the worst rgmii_rxc path of seed 3 then ran
from the store's write_info register (45 loads) through the row select into
an EBR write address, 8.47 ns. eadce0a registers the EBR write
port as well, so the memories are written from flip-flops on the same edge
as the flags.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. "Before" is the RTL of
4c90748, "strobes" that of 2ac3650 and "registered port" that of eadce0a.

## Out of context

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/lane/zf_pkg.sv rtl/common/*.sv <rtl/lane/*.sv but zf_pkg.sv> \
            -v <ecp5 cells_bb.v> -v <ecp5 cells_sim.v> --allow-lib-module-redef --top lane; \
          synth_ecp5 -nowidelut -top lane; write_json lane.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json lane.json \
    --placer static --router router2 --freq 125 --seed N --threads 2 \
    [--pre-place anchor.py] --post-route flag_path.py --report report.json --detailed-timing-report
```

`--freq 125` puts all three clocks at 125 MHz, so rx_clk is judged against
167 MHz by its maximum frequency in the report. nextpnr exits with an error
on every run here, because dp_clk misses 125 MHz (the lane's dp_clk figures
are the subject of runs/2026-12-22-ooc-lane.md, not of this change).

With the registered port the static placer no longer legalises the lane's
33 EBRs on its own. On seeds 1 to 4 the RAM overlap stayed at 18.2 % (six
EBRs stacked) until the runs were stopped, seeds 1 and 2 after about 10
minutes and seeds 3 and 4 after about 5. The candidate store alone on
2ac3650 stalled the same way (33.3 %, stopped at 10 minutes). The runs
marked "anchored" therefore fix the EBRs first, as the Ethernet port's
out-of-context runs do: a pre-place script puts them on the 33 DP16KD
sites nearest the middle of the die (63, 47), in name order along each row.
Each netlist was run both ways where the free placement converged.

nextpnr's report gives one worst path per clock, and on a compact placement
that is not the flag path. A post-route script walked back from every flag
and strobe flop through the LUTs to the launching flops, adding nextpnr's
routed delay of each net (getNetinfoRouteDelay), 0.46 ns clock to output
and 0.208 ns per LUT4 as the report gives them. Its worst path is the "flag
path" below. Neither script is kept in the repository. In eadce0a's
netlist Yosys named the twelve row strobe flops after their input LUT, so
the script did not take them as endpoints there. The worst rx_clk path
bounds them.

| RTL | Placement | Seed | rx_clk | Worst rx_clk path | Flag path | LUTs |
|---|---|---|---|---|---|---|
| before | free | 1 | 213.58 MHz | write_info, row select, EBR address, 4.68 ns | 4.60 ns | 3 |
| before | free | 2 | 198.97 MHz | write_subband, row select, EBR address, 5.03 ns | 5.00 ns | 2 |
| strobes | free | 1 | 186.46 MHz | write_info, row select, EBR address, 5.36 ns | 3.65 ns | 1 |
| strobes | free | 2 | 192.79 MHz | write_info, row select, EBR address, 5.19 ns | 3.53 ns | 1 |
| registered port | free | 1 to 4 | no placement | | | |
| before | anchored | 1 | 189.14 MHz | write_coef, row select, EBR address, 5.29 ns | 5.13 ns | 2 |
| before | anchored | 2 | 186.92 MHz | write_index, two LUTs, a flag, 5.35 ns | 5.35 ns | 2 |
| strobes | anchored | 1 | 192.57 MHz | write_subband, row select, EBR address, 5.19 ns | 4.94 ns | 1 |
| strobes | anchored | 2 | 164.04 MHz | write_info, row select, EBR address, 6.10 ns | 4.26 ns | 1 |
| registered port | anchored | 1 | 190.62 MHz | memory_address, EBR block enable, EBR, 5.25 ns | 3.79 ns | 1 |
| registered port | anchored | 2 | 224.92 MHz | memory_address, EBR block enable, EBR, 4.45 ns | 4.03 ns | 1 |

Before the change and with the registered port, rx_clk is above 167 MHz on
every run that placed. With the strobes alone it missed once, on anchored
seed 2 (164.04 MHz), through the row select into an EBR address, the path
that the registered port removes. Before, free seed 1's flag path ran

```
candidates.write_index[4]   0.86 ns   LUT   1.05 ns   LUT   1.48 ns   LUT   0.12 ns   -> flags DI
```

and with the strobes every path into a flag or strobe flop has one LUT. The
one LUT left on the EBR path with the registered port is the block enable
that Yosys decodes from the address for each of a memory's six EBRs.

Synthesis of the candidate store alone: 282 LUT4 and 227 flip-flops before,
294 and 250 with the strobes, 272 and 328 with the registered port.

## Full device

`make synth` and `make pnr SEED=N` (flow/pnr.sh with its floorplan, which
fixes every EBR, so the placer question above does not arise).

| RTL | LUT4 | Flip-flops | Seed | rgmii_rxc | Worst rgmii_rxc path | Crossings |
|---|---|---|---|---|---|---|
| d09841b (earlier record) | 39,618 | 42,928 | 1 | 117.29 MHz | not recorded | 786 nets, 0 problems |
| d09841b (earlier record) | 39,618 | 42,928 | 3 | 130.92 MHz | lane 2's write index to a flag, 7.64 ns | 786 nets, 0 problems |
| strobes | 39,691 | 43,020 | 1 | 111.99 MHz | the parser's carrier to slot_close_buffer, five LUTs, 8.93 ns | 786 nets, 0 problems |
| strobes | 39,691 | 43,020 | 3 | 118.09 MHz | lane 1's write_info, row select, EBR address, 8.47 ns | 786 nets, 0 problems |
| registered port | 39,615 | 43,332 | 1 | not routed: overuse fell to 9 wires at iteration 120, rose to 73 at 345, stopped after 30 minutes | | |
| registered port | 39,615 | 43,332 | 3 | 117.81 MHz | the parser's queue_push through the enable of its cand_wr registers into cand_wr_info, two LUTs, 8.49 ns | 786 nets, 0 problems |

rgmii_rxc still misses 125 MHz on these seeds, and the figure moves by
several MHz from one netlist to the next on the same seed (130.92 MHz on
d09841b's seed 3, 118.09 and 117.81 MHz on the two commits here). With the
registered port, no lane path is the worst rgmii_rxc path of seed 3. That
path is now in the request parser of the Ethernet port. It runs from queue_push at
(51,17) through a LUT there and 4.0 ns of routing to a LUT at (58,74), into
the parser's cand_wr_info register at (57,78), which the placer has pulled
towards the lanes that it feeds.

In the netlist of eadce0a, rx_reset ends at one flop in each lane (the
four kept copies), 41 in lane_array's crossings and write registers and
1,272 in the Ethernet port. Before the change it ended at two flops per
lane, and the strobes and the registered port without the copy would have
made it 18.

No run showed a hold violation. The crossing check found the candidate
flags as "buffer flags" on every routed run, 8 nets each: 1.29 to 4.85 ns
and 1.10 to 4.44 ns on seeds 1 and 3 of 2ac3650, 1.24 to 4.35 ns on seed 3
of eadce0a.

## Not done

Seeds 2 and 4 of the full image were not run, and seed 1 on eadce0a did not
route, as seeds 2 and 3 of earlier commits did not. The out-of-context runs
keep no floorplan, so their figures are those of a compact placement, which
a lane strip stretches.
