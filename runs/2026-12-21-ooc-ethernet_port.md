# Out-of-context run of ethernet_port, 2026-12-21

rx_clk and tx_clk run at 125 MHz, so both halves of the port were run at
167 MHz. Neither meets it. The receive half reaches 165.6 MHz at best and is
limited on every seed by the frame buffer's EBR output, the transmit half
reaches 157.8 MHz at best. Both pass 125 MHz with room to spare.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. The final runs used
rtl/mimo_pkg.sv, rtl/common/*.sv and rtl/ethernet/*.sv as committed together
with this record; the earlier rows of the table
below ran on working copies between commits d84cce5 and that one.

## Commands

nextpnr cannot place IDDRX1F and ODDRX1F out of context, because their pins
need pads. flow/ethernet_ooc_ddr.v maps them to fabric flops for these runs
only, which leaves the RGMII pin timing to the in-context runs.

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; \
          read_slang rtl/mimo_pkg.sv rtl/common/*.sv rtl/ethernet/crc32_pkg.sv \
            rtl/ethernet/decision_builder.sv ... rtl/ethernet/rgmii_tx.sv --top ethernet_port; \
          hierarchy -top ethernet_port; techmap -autoproc -map flow/ethernet_ooc_ddr.v; \
          synth_ecp5 -nowidelut -top ethernet_port -json build/ethernet/ethernet_port_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
             --json build/ethernet/ethernet_port_ooc.json --placer static --freq 167 \
             --seed 1 --report build/ethernet/report.json --log build/ethernet/pnr.log
```

Seeds 2, 3 and 4 ran the same nextpnr command on the same netlist.

## Results

Synthesis with the real DDR cells (no techmap):

| Resource | Used |
|---|---|
| LUT4 | 3,824, plus 430 CCU2C |
| FF | 6,090 |
| TRELLIS_DPR16X4 | 10 (crossing FIFO and register queue) |
| DP16KD | 9 |
| MULT18X18D | 0, no $mul left |
| IDDRX1F, ODDRX1F | 5, 6 |

The EBRs are the two frame-buffer slots, the codebook staging copy (4), the
two response buffers and the decision records. The flops are mostly the
fallback table twice (working and applied copy, 2,048), the counters (512)
and the pipelined read path of the bridge.

| Seed | rx_clk | tx_clk |
|---|---|---|
| 1 | 160.54 MHz | 150.58 MHz |
| 2 | 165.62 MHz | 150.97 MHz |
| 3 | 162.47 MHz | 147.43 MHz |
| 4 | 162.34 MHz | 157.75 MHz |

All at 167 MHz target, all FAIL. The worst rx path of every seed is an EBR
read output into the fabric register behind it, with no logic between:

```
Info:   clk-to-q  5.05  5.05 Source frames.storage.memory.0.0.DOB5
Info:   setup     6.04       Sink frames.storage.rd_data_TRELLIS_FF_Q_6.M
```

The worst tx paths differ by seed: the decision builder's eight-way header
byte mux (6.6 ns), the crossing FIFO's read enable behind the bridge's
end-of-frame logic (6.6 ns), and the read-group select of the bridge
(6.3 ns).

## Cause and attempts

The first run had a combinational path from the crossing FIFO's ready into
the frame buffer's address, LUTs right behind every EBR output, and wide
muxes in one cycle. Each row below is one change, run on seed 1 unless
noted.

| Change | rx_clk | tx_clk |
|---|---|---|
| first complete port | 105.6 | 96.6 |
| ethernet_ram (no read-during-write bypass, fabric register behind the EBR, two-cycle reads), queue in front of the FIFO | 114.0 | 121.1 |
| slot distances and count checks registered, FIFO output registered in the bridge | 151.6 | 131.9 |
| write decode one step early, header muxes in two steps, 4:1 read stages, record address stepped by a delta | 132.3 to 142.8 | 129.4 to 140.4 |
| ethernet_fifo with registered write ready (seeds 1 to 3) | 154.6 to 163.4 | 146.3 to 151.0 |
| double-buffered bridge (seeds 1, 2) | 160.8, 163.7 | 146.4, 149.0 |
| interface statuses and per-frame outputs (seeds 1, 2) | 162.8, 163.4 | 129.5, 133.0 |
| write gating per target, registered end-of-frame, mac_rx position shift (seeds 1 to 4) | 158.5 to 167.8 | 147.8 to 154.6 |
| registered read flag in the write-back (seeds 1 to 4, final) | 160.5 to 165.6 | 147.4 to 157.8 |

Two shared cells were replaced by local variants on the way. rtl/common/
ram_sdp used on one clock makes Yosys add a read-during-write bypass (45 LUTs
and 83 flops for a 512 x 36 instance) with a LUT behind the EBR output.
rtl/common/dc_fifo alone, with a registered write valid, reaches 164.4 MHz on
its write side, because its ready is a Gray decode, a subtract and a compare
that drive the pointer enables.

The rx limit left is the EBR clock-to-output of 5.05 ns (REGMODE NOREG),
which leaves under 1 ns for the route to the next flop. Yosys's EBR library
has no output-register option, so only an EBR instantiated by hand with
REGMODE OUTREG would remove it. A small test of that instantiation made the
static placer stall (step length NaN) and was stopped, so it was not tried in
the port.

Not checked: the in-context timing of the RGMII pins, hold, and any seed
beyond the four above.

## Receive ring in ebr_sdp

The two fixed frames of the frame buffer were replaced by a 4,096-byte ring
in two ebr_sdp blocks, which are DP16KD with their own output register on,
and a descriptor FIFO. The parser now reads five cycles after the address
instead of two. The EBR clock-to-output path that limited every seed above
is gone, and the receive half passes 167 MHz on two of three seeds.

The "before" runs used the files of commit b1c389d, whose Ethernet RTL is
that of 4620468, and the "after" runs the files of commit 6b60b8f (seed 1 was
repeated on that commit with the same result as on its working copy). Tools
as above. Synthesis now also reads cells_sim.v for the declaration of
DP16KD, and nextpnr ran with one thread:

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; \
          read_slang rtl/mimo_pkg.sv rtl/common/*.sv rtl/ethernet/crc32_pkg.sv ... \
            -v /usr/local/share/yosys/ecp5/cells_sim.v --allow-lib-module-redef \
            -I /usr/local/share/yosys/ecp5 --top ethernet_port; \
          hierarchy -top ethernet_port; techmap -autoproc -map flow/ethernet_ooc_ddr.v; \
          synth_ecp5 -nowidelut -top ethernet_port -json build/ethernet/ring/after/ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
             --json build/ethernet/ring/after/ooc.json --placer static --threads 1 \
             --freq 167 --seed 1 --report ... --log ...
```

Synthesis with the real DDR cells:

| Resource | Before | After |
|---|---|---|
| LUT4 | 3,824 | 3,913 |
| CCU2C | 430 | 463 |
| TRELLIS_FF | 6,090 | 6,297 |
| TRELLIS_DPR16X4 | 10 | 16 |
| DP16KD | 9 | 9 |
| MULT18X18D | 0 | 0 |

The extra flops are the three longer read stages of the parser and the
ring's address, data and pointer registers. The six extra distributed RAM
cells hold the 16 descriptors.

| Seed | rx_clk before | rx_clk after | tx_clk after |
|---|---|---|---|
| 1 | 160.54 MHz | 170.71 MHz | 149.14 MHz |
| 2 | 164.55 MHz | placer stopped | |
| 3 | 162.47 MHz | 163.35 MHz (fail) | 149.95 MHz |
| 4 | 162.34 MHz | placer stopped | |
| 5 | 166.00 MHz | 178.03 MHz | 147.71 MHz |

All at 167 MHz. The tx_clk half did not change and stays at 147 to 158 MHz.
The worst rx path before was the EBR output on every seed. After, seeds 1
and 3 end in the write side of ethernet_fifo, where the synchronized Gray
read pointer is decoded, subtracted and compared into the registered ready
in one cycle, and seed 5 in the parser's slot-buffer update:

```
before, seed 1
Info:   clk-to-q  5.05  5.05 Source frames.storage.memory.0.1.DOB4
Info:      setup  0.00  6.23 Source frames.storage.rd_data_TRELLIS_FF_Q_14.M
after, seed 3
Info:   clk-to-q  0.46  0.46 Source register_fifo.wr_pointer_TRELLIS_FF_Q_DI_LUT4_Z_3_D_...
Info:      setup  0.00  6.12 Source register_fifo.wr_pointer_TRELLIS_FF_Q_DI_LUT4_Z_3_D_...
Info: 1.71 ns logic, 4.41 ns routing
```

On seeds 2 and 4 of the new netlist the static placer did not converge. It
ran 9,033 and 10,120 iterations in 20 minutes with its penalty rising past
8,500, where the other seeds finish in about 500. Both runs were stopped at
that limit and not investigated further. The first runs used nextpnr's
default thread count, and every seed that finished gave the same figures
with one thread.

A trial that registers the decoded read pointer in ethernet_fifo, so that
its full test starts from a flop, gave 172.62 and 177.30 MHz on seeds 1 and
3. It is not part of this change. Hold and the in-context timing were not
checked.
