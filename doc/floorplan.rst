Floorplan
=========

The units with I/O sit in a band along the top edge of the die, and the
four lanes in strips below it. The band holds the Ethernet port, both link
framers, the link sequencer, the reference monitor, and the board and link
units of the top level. Each shared selector
sits in the bottom of the half that holds its two lanes. Every lane's and
selector's EBRs and multipliers are fixed inside its area before placement,
and the band's EBRs at the sites nearest their pins. flow/floorplan.py
makes the regions before placement (``--pre-place``), and flow/pnr.sh runs
it with the options ``io-band=19 selectors-low hard-low lanes-top``, the
static placer and router2.

=========  ===========================  ==============================================
Region     Tiles (x, y)                 Cells
=========  ===========================  ==============================================
io         2-123, 2-19                  ethernet, gen_link[*].framer, sequencer, monitor,
                                        board_units less the flash updater,
                                        link_health, the status receivers and the
                                        top-level crossings
lane0      2-32, 20-92                  lanes[0] (carrier 0, subbands 0-6)
lane2      33-62, 20-92                 lanes[2] (carrier 1, subbands 0-6)
lane1      63-93, 20-92                 lanes[1] (carrier 0, subbands 7-13)
lane3      94-123, 20-92                lanes[3] (carrier 1, subbands 7-13)
selector0  2-62, 56-92                  selectors[0], shared by lanes 0 and 2
selector1  63-123, 56-92                selectors[1], shared by lanes 1 and 3
=========  ===========================  ==============================================

The band takes about 60 % of its LUTs, and each half with its two lanes
and its selector about 70 %. The link PHYs' gearing and slot timing stay
free, because they sit by their pins lower on the sides. The Ethernet
port's EBRs go to the sites nearest the RGMII pins (x = 51 to 65, y = 0),
each framer's nearest its bank's pins (x = 0 and x = 126, y = 14 to 41),
all in the EBR rows just below the band. A selector's EBRs and multipliers
go to the middle strips of its half (lanes 2 and 1), whose sides have no
framer.

The LFE5U-85F has its multipliers in three rows (y = 10, 34 and 58, 52
MULT18X18D each) and its EBRs in four (y = 22, 46, 70 and 82, 52 each). A
lane uses 22 multipliers and 33 EBRs. They are fixed from the top of its
strip down in the order of the lane's data flow: the candidate store next
to the band, where the Ethernet port writes it on rx_clk, then the
rebuild, the channel store, the correlation engine, the matrix store by the
selectors and the solver. The selectors' blocks are fixed first, from the
bottom row up.

With the I/O units free, as in the plan before the band, the port, the
sequencer and the monitor spread over the die wherever the lanes left
room: the sequencer from x = 4 to 123 and parts of the monitor at y = 90,
with single tx_clk nets of 3 to 4 ns. Router2 then converged on one seed
in five or fewer, and came within 6 to 16 overused wires on others before
it diverged (runs/2026-12-23-pnr-seeds-c82a936.md). With the band it
converged on all four seeds of the same netlist, in 93 to 185 iterations
and 5 to 8 minutes (runs/2026-12-23-pnr-io-band.md).

The flash updater stays out of the band. Its SPI pins are in bank 8 at
the bottom edge, its page EBR is fixed in the bottom EBR row, and it meets
the band only through the registered peripheral bus. Held to the band, its
1,508 cells sat on link 0's framer in the band's left corner, and router2
fought over that corner until it diverged (662a040's netlist, seed 2, 446
overused wires at iteration 291, runs/2026-12-23-pnr-lanes-top.md).

No region may hold a block that it has no site for. The band has no EBR
row, and the flash updater's page EBR, held to it by name at first, kept
the static placer's legaliser, and in another run its refinement, busy for
good. The floorplan now refuses a block held to a region without a site of
its kind, and one fixed outside its cell's region.

Cells are assigned by hierarchy. Synthesis keeps the lane, the shared
selector, the Ethernet port, the framer, the link PHY, slot timing, the
reference monitor and the link sequencer as modules of their own until the
end (flow/synth.ys) and flattens them last, so every cell of a unit carries
the unit's instance path. Flattened first, ABC named each cell after one of
the nets it drives, and a merged synchronizer put one lane's logic in
another lane's strip. flow/floorplan.py counts each unit's flip-flops found
by path and compares them with the unit's synthesized count in
build/synth/units.json. It refuses to run when they differ by more than 2 %
or 16 cells. The 9 flip-flops that the reference monitor loses in packing
are the margin's reason. It also prints each region's demand against its
places, for LUTs and flip-flops, with the free carry and LUT RAM cells
counted where their unit is, and refuses a region whose constrained cells
exceed its places. ``make floorplan-check`` runs both checks on the netlist
and on a planted bad input each.

Three kinds of cells stay free: carry chains, LUT RAM and everything outside
the named units and the band (lane control, the lanes' wrapper with its
decision FIFO and crossings, the clock and reset block, the link PHYs,
slot timing and the flash updater). Held to the band, the clock and reset block put the dp and
sel group resets 60 rows from the lanes, and sel_clk missed on them
(runs/2026-12-23-pnr-seeds-724c2de.md). The band's
glue units (board_units, link_health, the status receivers and the
top-level crossings) are flattened into mimo_top, so they are found by name
and their counts printed, not checked against a synthesized module. The static placer's strict legaliser cannot rip up a cluster, and a
carry chain that finds no legal spot inside its region keeps it searching.

Control sets
------------

A slice tile (PLC) of the LFE5U-85F holds four slices of two LUTs and two
flip-flops each. Its routing brings in two clock lines (CLK0, CLK1), two
set/reset lines (LSR0, LSR1) and four clock enables (CE0 to CE3, one per
slice). Each slice picks one clock and one LSR line (MUXCLKn, MUXLSRn). The
inversion of a clock line, and the inversion and SRMODE of an LSR line, are
set per line, and the CE inversion or constant and GSR per slice (Project
Trellis database, tile type PLC2). nextpnr-ecp5 0.11.1 uses less than that.
Its tile check (``Arch::slices_compatible``) treats the tile as having one
clock and one LSR line, so the flip-flops of a tile must agree as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Scope
     - Must agree
   * - Tile, 8 flip-flops
     - clock net, set/reset net (a flip-flop without one differs from every
       flip-flop with one), clock inversion (CLKMUX), LSR inversion
       (LSRMUX), SRMODE
   * - Slice, 2 flip-flops
     - CE net, constant CE, CE inversion (CEMUX), GSR

REGSET (set or reset) may differ within a slice. LUT RAM needs only its
write clock and write enable inversions to match the tile's flip-flops, and
a tile holds one LUT RAM at most (slices A and B, with its write port in
slice C). tests/constraints/test_control_set_tiles.py binds pairs of flip-flops
into one tile and reads nextpnr's verdict, so the table is checked against
the installed tool.

The tile, not the slice, is therefore the unit of a set/reset net: a reset
copy that drives 3 flip-flops takes a tile of 8 flip-flop sites for them.
flow/control_set_tiles.py counts what each region needs. It runs the
floorplan's check-only pass inside nextpnr on the packed netlist, with the
options of flow/pnr.sh, and groups each region's flip-flops by their tile
key (its control set) and, inside it, by their slice key. With n
flip-flops per slice key, a region needs

    FF tiles = sum over tile keys of ceil(sum over its slice keys of ceil(n / 2) / 4)

    LUT tiles = max(ceil(LUT places / 8), LUT RAMs)

and the larger of the two, since LUTs have no control set and fill the LUT
places of the flip-flops' tiles. Carry and LUT RAM cells that the floorplan
leaves free are counted where their unit is, as in its own demand figures.
This is a lower bound, because it packs every key perfectly. ``make
control-set-tiles`` prints the table and fails when a region needs more than its
limit. With ``--nets io`` it also lists the band's set/reset nets and their
flip-flops.

Every region may need 0.80 of its tiles. The halves legalise on every seed
at 0.717 (main's netlist, bound by their LUTs), so the limit sits about
10 % above the fullest region that has placed. No region but the band has
stalled the legaliser, so this figure has no failing case behind it.

The tile ratio does not tell the netlists that stalled the static placer's
strict legaliser from those that did not
(runs/2026-12-23-pnr-legaliser.md, runs/2026-12-24-control-sets.md,
runs/2026-12-24-pnr-dcca-seeds.md):

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 34

   * - Netlist
     - Control sets
     - Tiles needed
     - Ratio
     - Strict legaliser
   * - main (RTL of c683033)
     - 45
     - 1,004
     - 0.484
     - about 5 minutes on 4 seeds of 4
   * - tx reset copies (cd488b8)
     - 69
     - 1,023
     - 0.493
     - not finished after 23 minutes on seed 2
   * - framer bank registers (fad4c88)
     - 45
     - 1,120
     - 0.540
     - 8 to 10 minutes on 2 seeds, not finished after 33 on the other 2
   * - both (baffd08)
     - 69
     - 1,139
     - 0.549
     - not finished after 16 to 44 minutes on 6 of 6 (cf2480a)
   * - tx_reset on a DCCA, per-byte bank selects (73755ec)
     - 45
     - 1,127
     - 0.543
     - finished on 4 of 4 seeds
   * - write ports without resets, floor offer (cc405c5)
     - 48
     - 1,143
     - 0.551
     - finished on 4 of 4 seeds

A limit of 0.49 would pass main and fail the three stalled netlists, but
the last netlist needs 0.543 and legalised on every seed, so the band keeps
the common limit of 0.80. At about half its tiles the band has room for its
control sets even packed far worse than the bound, so what stalls is the
legaliser's search rather than a shortage of tiles. The legaliser tries
random tiles in a square around a cell's solver position, widens the square
by one tile after 10 (r + 1) tries at radius r, and takes a tile only when
no flip-flop of another key is left in it. Ripping up a flip-flop helps only
where it was the tile's one flip-flop of another key.

``make control-sets`` (flow/check_control_sets.py) is the alarm that runs in
CI. It counts the band's (clock, set/reset net, SRMODE) sets on the
synthesized netlist and fails above 48, the count of c683033's netlist,
which legalised on every seed. The tx reset copies added 24 set/reset nets to
the band, each a set of its own. It does
not catch the framer's bank registers without a reset (fad4c88), whose
flip-flops joined the band's existing no-reset set on sclk, so a change that
adds many flip-flops to the band is still placed on at least two seeds
before it lands.

Plans that did not work
-----------------------

Without regions the placers put the four lanes in the middle of the die,
and router2's overuse lay in a band around the middle DSP row. One quadrant
per lane filled that row with the two lower lanes. Full-height strips
spread the multipliers (runs/2026-12-21-pnr-shared-selector.md) and gave
the first routed image (runs/2026-12-22-pnr-routed.md), in which the link
framers and the Ethernet port sat in the middle of the die, away from their
pins.

Regions at the banks followed, which flow/floorplan.py still makes when
run without options: the Ethernet port at x = 33 to 93, y = 2 to
23, each link by its bank, slot timing at x = 2 to 20, y = 48 to 62, and the
lanes cut around them. The static placer's global placement does not see
regions and its legaliser searches outward from each cell's solver
position, so with free hard blocks the legaliser ran for over half an hour.
With the hard blocks fixed it legalised, but its annealing refinement then
never left its first iteration, and HeAP could not legalise the Ethernet
port's flip-flops, which must share one clock and one set or reset net per
tile (runs/2026-12-22-floorplan-io.md). Lane strips over the I/O regions
(``overlap``) did not finish legalising either (runs/2026-12-22-pnr-overlap.md).
Only rectangular regions without I/O regions placed.

Strips without I/O regions placed, but router2 diverged on the netlists
of 338bf61 and fe8ed3f: its overuse fell to between 4,500 and 24,000 wires
and then rose again, and its congestion maps put it in the top band of the
die, where the lanes' correlation engines, the framers and the fallback
table's buses (1,024 wires from the register bridge under the RGMII pins,
and 512 to each framer) meet. Holding the selectors low took them out of
that band and halved the lowest overuse, and filling the lanes' hard
blocks from the bottom routed the smaller netlist of c701679
(runs/2026-12-22-pnr-routed-c701679.md). About half the seeds route
(runs/2026-12-23-pnr-seeds.md).

Reading a routed run
--------------------

nextpnr prints one critical path per clock. flow/pnr.sh also writes
paths.txt next to each seed's report, made by flow/timing_paths.py from the
report's per-endpoint arrival times: every failing endpoint of each clock,
grouped by register, with the worst slack and the net that feeds it. The
worst slack it finds must lie no more than 0.05 ns above the report's
critical path and no more than 0.4 ns below it (its setup for an EBR
address can exceed nextpnr's), or the seed fails, and the reset synchronizers' asynchronous inputs are left
out because the crossing check bounds them. On seed 3 of d09841b it found
143 failing dp_clk endpoints, nearly all in the solvers' control, and
2,638 on tx_clk, of which 1,190 are the link sequencer's copy of the
fallback table behind one enable.
