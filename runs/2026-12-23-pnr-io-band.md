# I/O band floorplan, four seeds, 2026-12-23

A diagnostic run of the netlist of 9cba3bb (the RTL of b49a105, `make
synth`) with flow/floorplan.py's new option `io-band=19 selectors-low
hard-low`, before `lanes-top` and the clock and reset block joined the
plan. nextpnr 0.11.1 ran with pnr.sh's options and `--router2-heatmap`, on
seeds 1 to 4 side by side, two threads each, outside pnr.sh; run_summary,
check_crossings and timing_paths were run on the outputs by hand.

The band holds the Ethernet port, the framers, the sequencer, the monitor
and the board and link units at y = 2 to 19 across the die, and the lanes'
logic lies below it. Before the band these units had no region and spread
into whatever room the lanes left: in b49a105's routed seed 4 the sequencer
ran from x = 4 to 123 and 17 of its flip-flops and parts of the monitor sat
at y = 70 to 90, 60 rows from their partners, and single tx_clk nets
carried 3.4 and 4.1 ns.

## Routing

Every seed routed. On the earlier plan one seed of five or six routed on
each netlist since 682f9db, and router2 came within 6 to 16 overused wires
on others and then diverged.

| Seed | Router2 iterations | Router2 time |
|---|---|---|
| 1 | 98 | 321 s |
| 2 | 93 | 314 s |
| 3 | 185 | 468 s |
| 4 | 121 | 363 s |

## Clocks (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | b49a105 seed 4, earlier plan |
|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 76.7 | 88.9 | 78.3 | 86.8 | 87.5 |
| tx_clk | 125 | 78.5 | 91.3 | 93.9 | 94.1 | 94.0 |
| sel_clk | 75 | 84.9 | 92.0 | 83.5 | 82.9 | 85.5 |
| rgmii_rxc | 125 | 114.3 | 117.4 | 109.7 | 114.2 | 131.5 |
| tim_clk | 125 | 163.7 | 148.1 | 134.4 | 150.9 | 132.9 |
| sclk_left | 125 | 114.1 | 130.6 | 99.7 | 120.3 | 147.6 |
| sclk_right | 125 | 101.5 | 111.4 | 146.8 | 135.8 | 134.4 |

No seed reported a hold violation. Failing endpoints by timing_paths, seed
2: dp_clk 27, rgmii_rxc 1, sclk_right 30, tx_clk 913.

```
tx_clk, seed 2 (worst -2.951 ns)
  35  -2.951  board_units.flash.reg_read_data  (LSR from board_units.flash.reg_write)
  32  -2.532  ethernet.bridge.counter_base  (DI from bridge.base_for_read LUT RAM)
 192  -2.239  link_health.status_lost  (LSR from tx_reset)
  36  -1.857  ethernet.decisions.memory_write_data  (CE from memory_write)
tx_clk, seed 4 (worst -2.628 ns)
  23  -2.528  ethernet.decisions.frame_done  (LSR from tx_reset)
  49  -2.528  ethernet.transmit_mac.tx_data  (LSR from tx_reset)
rgmii_rxc, seeds 2 and 4
   1  -0.521  lanes[0].candidates.write_reset  (LSR from clocks.rx_reset)
   1  -0.760  lanes[0].candidates.write_data  (M from gen_lanes.lanes.write_data)
```

The band took the sequencer's and monitor's islands back to the top, but
tx_clk stays near 94 MHz: its worst paths are now the tx_reset net, one
flip-flop across the whole band (the name accept_cross.acknowledge_sync is
the synchronizer that synthesis merged with it), and the decodes inside the
flash updater and the bridge. rgmii_rxc now misses, because the lanes'
hard blocks were fixed by name from the bottom row up and put each
candidate store, which the Ethernet port writes on rx_clk, in the bottom
EBR row, 60 rows from the band; `lanes-top` changes that order. dp_clk's
paths are those of the lane that the lane's retiming since then addresses
(runs/2026-12-23-ooc-dp-retime.md).

check_crossings found 799 crossing nets on every seed, with problems on
seeds 2 to 4: the asynchronous reset requests of clock_reset's rx,
sclk_left and sclk_right synchronizers reached their chains with a spread
of 8.01 to 9.96 ns against one destination period, and on seed 4 tx_reset
reached two rx synchronizers in 8.13 and 9.11 ns. The clock and reset
block was free in this plan and spread between the band and the lanes; it
joins the band in flow/pnr.sh's plan.

![placement of seed 2](2026-12-23-pnr-io-band.png)
