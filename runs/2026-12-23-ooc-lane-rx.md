# Out-of-context runs of one lane's rx_clk side, 2026-12-23

On the full image rgmii_rxc met on one routed seed of three (best 130.9 MHz
on d09841b, runs/2026-12-23-pnr-seeds.md). The worst rgmii_rxc path of seed
3, 7.64 ns, ran from lane 2's candidate store write index at (37,65) over
4.99 ns of routing to a LUT at (57,86) and through one more LUT into a valid
flag. The write index was decoded into the 96 flags in the same cycle, and
the flags sat in another part of the lane's strip than the store's write
register. Earlier runs were limited by rx_reset into the same store's write
port.

Commit 2ac3650 decodes the index into registered strobes (two clear strobes,
twelve row strobes, eight column strobes) that each flag reads through one
LUT, and gives each lane its own registered copy of rx_reset. We ran the
lane out of context before and after to see that rx_clk still reaches a
third above its clock and that the flag path got shorter.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. "Before" is the RTL of
4c90748, "after" that of 2ac3650.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/lane/zf_pkg.sv rtl/common/*.sv <rtl/lane/*.sv but zf_pkg.sv> \
            -v <ecp5 cells_bb.v> -v <ecp5 cells_sim.v> --allow-lib-module-redef --top lane; \
          synth_ecp5 -nowidelut -top lane; write_json lane.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json lane.json \
    --placer static --router router2 --freq 125 --seed N --threads 2 \
    --post-route flagpath.py --report report.json --detailed-timing-report
```

`--freq 125` puts all three clocks at 125 MHz, so rx_clk is judged against
167 MHz by its maximum frequency in the report. nextpnr exits with an error
on every run here, because dp_clk misses 125 MHz (the lane's dp_clk figures
are the subject of runs/2026-12-22-ooc-lane.md, not of this change).

nextpnr's report gives one worst path per clock, and on a compact placement
that is not the flag path, so a post-route script (not kept in the
repository) walked back from every flag and strobe flop through the LUTs to
the launching flops, adding nextpnr's routed delay of each net
(getNetinfoRouteDelay), 0.46 ns clock to output and 0.208 ns per LUT4 as the
report gives them. Its figure for the worst path is the "flag path" below.

## Results

| RTL | Seed | rx_clk | dp_clk | sel_clk | Flag path | LUTs |
|---|---|---|---|---|---|---|
| 4c90748 | 1 | 213.58 MHz | 90.73 MHz | 127.47 MHz | 4.60 ns | 3 |
| 4c90748 | 2 | 198.97 MHz | 100.60 MHz | 122.79 MHz | 5.00 ns | 2 |
| 2ac3650 | 1 | 186.46 MHz | 107.31 MHz | 129.25 MHz | 3.65 ns | 1 |
| 2ac3650 | 2 | 192.79 MHz | 100.69 MHz | 125.49 MHz | 3.53 ns | 1 |

rx_clk is above 167 MHz on both seeds before and after. Its worst path is
the same kind in all four runs, the store's write register through the row
select into an EBR write address, 4.68 and 5.03 ns before and 5.36 and
5.19 ns after. Those figures move with the placement of the twelve EBRs and
not with the change. The flag path lost two LUT levels. Before, seed 1 ran

```
candidates.write_index[4]   0.86 ns   LUT   1.05 ns   LUT   1.48 ns   LUT   0.12 ns   -> flags DI
```

and after it runs from a column strobe through one LUT into a flag's enable
(2.36 and 0.63 ns of routing) on seed 1, and from the write index through
one LUT into a column strobe on seed 2. Every path into a flag or a strobe
now has one LUT, so the 4.99 ns route from the write register to the
decoder that the full device showed can no longer be followed by two more
LUTs in the same cycle.

The lane has 12 more LUT4 and 23 more flip-flops (candidate store alone,
after synthesis: 294 LUT4 and 250 TRELLIS_FF against 282 and 227).

## What failed

A further step registered the EBR write address, enables and data as well,
so the memories would be written from flip-flops in the same cycle as the
flags. The static placer then never legalised the lane's EBRs: on seeds 1
to 4 the RAM overlap stayed at 18.2 % (six EBRs stacked) until the runs
were stopped, seeds 1 and 2 after about 10 minutes and seeds 3 and 4 after
about 5. The candidate store alone after
2ac3650, placed with rx_clk at 167 and dp_clk at 125 MHz as in
runs/2026-12-21-ooc-channel_rebuild.md, stalled the same way on seed 1
(RAM overlap 33.3 %, stopped at 10 minutes), while the store before it
placed and reached 255.0 MHz on rx_clk and 128.5 MHz on dp_clk. The step
was dropped, and the store's row in doc/lane.rst keeps its earlier figures.

## Not done

The runs keep no floorplan, so the figures are those of a compact
placement; a lane strip stretches every path.
