Floorplan
=========

Each lane is held in a full-height strip of the die, and each shared
selector in the half that holds its two lanes. flow/floorplan.py makes the
regions before placement (``--pre-place``), and flow/pnr.sh runs it with the
static placer and router2. The lanes' and selectors' LUT RAM cells
(TRELLIS_RAMW and the LUTs in DPRAM or RAMW_BLOCK mode) are left out of the
regions. With them in, the static placer's legaliser ran for more than 40
minutes without finishing on two netlists, and without them it takes a few
minutes; the annealer still pulls them next to their lane. Nothing else is
constrained: the Ethernet port, the link framers, slot timing and lane
control are placed freely, and the frozen pins keep the PHY on the top edge
and the links on the left and right.

=========  ==============  ======================================
Region     Tiles (x, y)    Cells
=========  ==============  ======================================
lane0      2-32, 2-92      lanes.lanes[0] (carrier 0, subbands 0-6)
lane2      33-62, 2-92     lanes.lanes[2] (carrier 1, subbands 0-6)
lane1      63-93, 2-92     lanes.lanes[1] (carrier 0, subbands 7-13)
lane3      94-123, 2-92    lanes.lanes[3] (carrier 1, subbands 7-13)
selector0  2-62, 2-92      lanes.selectors[0], shared by lanes 0 and 2
selector1  63-123, 2-92    lanes.selectors[1], shared by lanes 1 and 3
=========  ==============  ======================================

The LFE5U-85F has its multipliers in three rows (y = 10, 34 and 58, 52
MULT18X18D each) and its EBRs in four (y = 22, 46, 70 and 82, 52 each). A
lane uses 22 multipliers and 33 EBRs, so a strip gives it about 13
multiplier and 13 EBR sites in each row, which spreads its connections to
the hard blocks over the whole height.

Without regions the placers put the four lanes in the middle of the die,
and router2's congestion map showed the overuse in a band around the middle
DSP row. With one quadrant per lane the two lower lanes filled that row (50
of its 52 multipliers) and routing stalled at about 9,000 overused wires.
The strips spread the multipliers and brought the overuse down further
(runs/2026-12-21-pnr-shared-selector.md).

With the flip-flop cuts of 2026-12-22 (40,848 flip-flops) the strips gave
the first routed image on seed 2 (runs/2026-12-22-pnr-routed.md). Its worst
paths are the control paths that cross between regions, and the link
framers sit in the middle of the die, away from their pins, so the next
floorplan step is to hold the framers, the Ethernet port and lane control
near their pins and their lanes.
