# Reset synchronizers off the tx_reset global, 2026-12-24

tx_reset leaves tx_sync through a DCCA onto global 7. Twelve synchronizers
in other domains sampled it on a D input (eight in the fallback image),
which the global reaches only through general wires that nextpnr times as
0 ns, so check_globals failed every seed of both images. We gave
handshake_cross, dc_fifo and ethernet_fifo an input per side for the level
that the other side's synchronizer samples, and clock_reset an output
tx_reset_level, the DCCA's input net (tx_sync's last flop). The tx side's
instances connect tx_reset_level through ethernet_port and lane_array, and
every other instance connects its own reset. pulse_cross has no
synchronizer of the other side's reset and is unchanged. The RTL is 1cfe5ab.

## Netlists

A short Python query over `make synth`'s and `make synth-fallback`'s JSON
listed every input pin on clocks.tx_reset_buffer's CLKO and CLKI bits.

| Netlist | tx_reset (CLKO) sinks | tx_reset_sync (CLKI) sinks |
|---|---|---|
| full, `make synth` | 3,364 TRELLIS_FF LSR | the DCCA and 12 TRELLIS_FF DI |
| fallback, `make synth-fallback` | 2,784 TRELLIS_FF LSR | the DCCA and 8 TRELLIS_FF DI |

The twelve DI pins are the meta flops of tick_cross.dst_reset_sync,
event_cross.dst_reset_sync, gen_lanes.lanes.snapshot_cross.src_reset_sync,
gen_lanes.lanes.return_cross.src_reset_sync,
gen_lanes.lanes.done_cross.dst_reset_sync,
gen_lanes.lanes.decision_fifo.rd_reset_sync,
ethernet.settings_cross.src_reset_sync, ethernet.register_fifo.rd_reset_sync,
ethernet.destination_cross.dst_reset_sync,
ethernet.counts_cross.dst_reset_sync and gen_link[0] and gen_link[1]
command_cross.src_reset_sync. The fallback image has all but the four in
gen_lanes. Synthesis gave 39,846 LUT4, 44,487 flip-flops, 182 EBR and 96
multipliers (fallback 7,539 LUT4, 10,160 flip-flops, 20 EBR). `make
control-sets` counted 47 band control sets against the limit of 48, `make
pack` and its constraint check passed, and `make floorplan-check` passed 5
of 5 with both plants caught.

## Fallback image, seeds 1 and 2

flow/pnr_fallback.sh ran seeds 1 and 2 side by side.

| Clock | Target | Seed 1 | Seed 2 | Seeds 1 and 2 before (65da513) |
|---|---|---|---|---|
| tx_clk | 125 | 145.22 | 159.59 | 131.84, 149.08 |
| rgmii_rxc | 125 | 181.88 | 186.19 | 176.55, 175.28 |
| tim_clk | 125 | 197.71 | 179.69 | 200.92, 181.59 |
| sclk_left | 125 | 201.05 | 199.36 | 194.44, 188.08 |
| sclk_right | 125 | 209.73 | 198.81 | 211.77, 207.81 |

No hold violation was reported and the constraint check passed on both.
tx_reset took global 7 again, and check_globals now passes, so ecppack
ran and both seeds packed a bitstream.

```
check_globals: global 7: tx_reset
check_globals: 8 globals, 0 problems
```

In the routed designs tx_reset ends at 2,784 TRELLIS_FF LSR pins on both
seeds.

![placement of the fallback image, seed 2](2026-12-24-reset-level-inputs.png)

## Simulation

The two nets carry the same signal, so no bench should see a change. `make
lint` was clean for both images. `make smoke` passed all 20 benches with no
failed check (handshake_drop 4 of 4, ethernet_fifo 63, slot_cross 3,
timing_smoke 67, fallback_copy 113, ethernet_port_smoke 0 errors on both
cases), `make planted-resets` caught all five plants, `make board-units`
passed the three units and caught each plant, and `make unit` passed all
five units. `make top-short` passed 430 checks with 0 failed, as on 090d827,
and `make model-test` passed 130 tests.

## Not run

`make pnr-seeds` on the full image, the crossing check on routed delays,
seeds 3 and 4 of the fallback image, the top-level regressions (`make
resets`, `make settings`, `make board`, `make reference`) and `make
mutants` were not run with this change.
