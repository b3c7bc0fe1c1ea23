# Control sets per region before placement, 2026-12-24

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1, Python 3.11.

The static placer's strict legaliser stalled on the netlists with the tx
reset copies and with the framer's bank registers
(runs/2026-12-23-pnr-legaliser.md). The explanation given there was that
the band ran out of tiles for its set/reset nets. We wrote down the rule
that nextpnr applies, built `make control-sets` (flow/check_control_sets.py)
to count each region's tiles from it before placement, and ran it on main
and on the stalled netlists. The rule and the limits are in doc/floorplan.rst,
Control sets.

## The rule

In nextpnr-ecp5 0.11.1 all 8 flip-flops of a slice tile share one clock
net, one set/reset net (none is a net of its own), CLKMUX and LSRMUX
inversion and SRMODE. The 2 flip-flops of a slice also share the CE net,
a constant or inverted CE and GSR. The tile itself has two clock and two LSR
lines and four CEs (Project Trellis database, PLC2), so the rule is the
tool's and not the silicon's. The probe of tests/constraints binds the first
flip-flop of tile_rule.sv at X10/Y26/SLICEA.FF0 and each variant in the same
slice or the next one:

| Variant | Same slice | Next slice of the tile |
|---|---|---|
| other CE net | invalid | valid |
| other reset net, other clock, no reset, synchronous reset, inverted clock | invalid | invalid |
| set instead of reset | valid | valid |
| no CE, inverted CE | invalid | valid |

## Netlists

Each netlist was synthesized with `make synth` in its own throwaway
worktree, side by side, and checked with the floorplan of this branch (the
same as main's, which cd488b8, baffd08 and fad4c88 also used; 3f59ee4's own
floorplan still held the flash updater in the band). c683033 was not
synthesized on its own: its RTL, synthesis script and floorplan are the same
files as main's, so main's netlist stands for it.

| Netlist | Content | LUT4 | TRELLIS_FF | Synthesis |
|---|---|---|---|---|
| main (0168f61) | neither change | 39,371 | 43,443 | 7 min |
| cd488b8 | tx reset copies | 39,322 | 43,531 | 7 min |
| 3f59ee4 | tx reset copies, on their branch | 39,299 | 43,499 | 7 min |
| fad4c88 | framer bank registers | 39,371 | 44,367 | 7 min |
| baffd08 | both | 39,325 | 44,455 | 7 min |

## Results

```
### main, passed
region     tiles    FFs clocks LSR nets  sets FF tiles LUT tiles  need  ratio  limit
lane0       2077   5859      3       37    39      773      1201  1201  0.578   0.80
lane2       2010   5881      3       37    39      775      1204  1204  0.599   0.80
lane1       2077   5872      3       37    39      774      1204  1204  0.580   0.80
lane3       2010   5882      3       37    39      775      1204  1204  0.599   0.80
selector0   2074   4029      1       35    35      531       521   531  0.256   0.80
selector1   2074   4029      1       35    35      531       522   531  0.256   0.80
io          2074   7779      6       42    45     1004       984  1004  0.484   0.49
half0       4087  15769      3      103   105     2074      2925  2925  0.716   0.80
half1       4087  15783      3      103   105     2076      2930  2930  0.717   0.80
9 regions within their limits

### cd488b8, failed
region     tiles    FFs clocks LSR nets  sets FF tiles LUT tiles  need  ratio  limit
lane0       2077   5859      3       37    39      773      1196  1196  0.576   0.80
lane2       2010   5881      3       37    39      775      1205  1205  0.600   0.80
lane1       2077   5872      3       37    39      774      1206  1206  0.581   0.80
lane3       2010   5882      3       37    39      775      1201  1201  0.598   0.80
selector0   2074   4029      1       35    35      531       521   531  0.256   0.80
selector1   2074   4029      1       35    35      531       523   531  0.256   0.80
io          2074   7860      6       66    69     1023       987  1023  0.493   0.49
half0       4087  15769      3      103   105     2074      2921  2921  0.715   0.80
half1       4087  15783      3      103   105     2076      2929  2929  0.717   0.80
FAIL io: 1023 tiles needed of 2074 (0.493 > 0.49)

### 3f59ee4, failed
region     tiles    FFs clocks LSR nets  sets FF tiles LUT tiles  need  ratio  limit
lane0       2077   5851      3       41    43      776      1202  1202  0.579   0.80
lane2       2010   5873      3       41    43      778      1200  1200  0.597   0.80
lane1       2077   5864      3       41    43      776      1201  1201  0.578   0.80
lane3       2010   5874      3       41    43      778      1202  1202  0.598   0.80
selector0   2074   4029      1       35    35      531       521   531  0.256   0.80
selector1   2074   4029      1       35    35      531       523   531  0.256   0.80
io          2074   7860      6       66    69     1023       988  1023  0.493   0.49
half0       4087  15753      3      111   113     2080      2922  2922  0.715   0.80
half1       4087  15767      3      111   113     2081      2925  2925  0.716   0.80
FAIL io: 1023 tiles needed of 2074 (0.493 > 0.49)

### fad4c88, failed
region     tiles    FFs clocks LSR nets  sets FF tiles LUT tiles  need  ratio  limit
lane0       2077   5859      3       37    39      773      1201  1201  0.578   0.80
lane2       2010   5881      3       37    39      775      1204  1204  0.599   0.80
lane1       2077   5872      3       37    39      774      1204  1204  0.580   0.80
lane3       2010   5882      3       37    39      775      1204  1204  0.599   0.80
selector0   2074   4029      1       35    35      531       521   531  0.256   0.80
selector1   2074   4029      1       35    35      531       522   531  0.256   0.80
io          2074   8703      6       42    45     1120       984  1120  0.540   0.49
half0       4087  15769      3      103   105     2074      2925  2925  0.716   0.80
half1       4087  15783      3      103   105     2076      2930  2930  0.717   0.80
FAIL io: 1120 tiles needed of 2074 (0.540 > 0.49)

### baffd08, failed
region     tiles    FFs clocks LSR nets  sets FF tiles LUT tiles  need  ratio  limit
lane0       2077   5859      3       37    39      773      1196  1196  0.576   0.80
lane2       2010   5881      3       37    39      775      1205  1205  0.600   0.80
lane1       2077   5872      3       37    39      774      1206  1206  0.581   0.80
lane3       2010   5882      3       37    39      775      1201  1201  0.598   0.80
selector0   2074   4029      1       35    35      531       521   531  0.256   0.80
selector1   2074   4029      1       35    35      531       523   531  0.256   0.80
io          2074   8784      6       66    69     1139       987  1139  0.549   0.49
half0       4087  15769      3      103   105     2074      2921  2921  0.715   0.80
half1       4087  15783      3      103   105     2076      2929  2929  0.717   0.80
FAIL io: 1139 tiles needed of 2074 (0.549 > 0.49)
```

Only the band moves, and the limits pass on main and fail on all four
stalled netlists. The band's summary against the placer runs:

| Netlist | Set/reset nets | Control sets | Flip-flops | Tiles needed | Ratio | Strict legaliser |
|---|---|---|---|---|---|---|
| main | 42 | 45 | 7,779 | 1,004 | 0.484 | about 5 min, 4 of 4 seeds (c683033) |
| cd488b8 | 66 | 69 | 7,860 | 1,023 | 0.493 | not finished after 23 min on seed 2 (this record); 14 min, 2 of 2 for c683033 with the copies |
| fad4c88 | 42 | 45 | 8,703 | 1,120 | 0.540 | 8 to 10 min on 2 seeds, not finished after 33 min on 2 |
| baffd08 | 66 | 69 | 8,784 | 1,139 | 0.549 | not finished after 16 to 44 min, 6 of 6 (cf2480a) |

With the copies, tx_reset's 3,067 band flip-flops move to 24 copies of 30
to 827 flip-flops each (`--nets io`), so the band gains 24 set/reset nets
but few small ones: 13 nets with fewer than 8 flip-flops against 12 on
main. The framer's bank registers add 896 flip-flops without a set/reset
net (522 to 1,418) and no new net.

## What it shows

The limit separates the passing netlist from the stalled ones only just.
0.49 of the band's 2,074 tiles is 1,016: main needs 12 fewer, the netlist
with the copies 7 more. It was set on that pair and has no other passing
netlist near it. The ratio also does not rank the stalls, since fad4c88
needs 97 tiles more than cd488b8 and stalled on two seeds of four, not on
every seed tried. The band needs about half its tiles in every case, so it
did not run out of room for its control sets. The lower bound packs each
control set perfectly, and the legaliser does not. It probes random tiles
around a cell's solver position, widens its square by one tile per
10 (r + 1) probes, and takes a tile only when no flip-flop of another
control set is left in it. The stall is more likely that search failing to
find such tiles near cells of the new sets than a count of tiles, but this
was not seen inside the legaliser either.

The check stays as an alarm on the band. A change that raises the band's
need by more than 12 tiles, for example a dozen new small set/reset nets,
fails `make control-sets` and is placed on seeds before it lands. The 0.80
limit of the other regions lies above the halves' 0.717, which place; it
has never been exceeded.

## Run and not run

- `make control-sets` on main: passed, 42 s on a loaded machine (load
  average about 20), so it runs in `make test`.
- tests/constraints/test_control_sets.py: 5 passed, about 12 s. The
  planted cases fail the check (16 resets and 64 enables, 16 tiles needed
  of 16, exit code 1) and the shared case passes (8 of 16). With the limit
  raised to 2.0 the two planted tests failed.
- `python3 -m pytest tests/constraints`: 53 passed.
- cd488b8 itself had not been placed before (the placed netlist with the
  copies was c683033 with them put back), so its netlist was placed once
  with flow/pnr.sh on seed 2 from its throwaway worktree. Global placement
  reached "Strict legalising 60041 cells" after 7.5 minutes, and the
  legaliser printed nothing more in the 23 minutes until it was stopped
  (main's netlist leaves it within about 5). Other seeds and the other
  netlists were not placed; their legaliser figures are those of
  runs/2026-12-23-pnr-legaliser.md.
- A model of the legaliser's search that would rank the four netlists was
  not built.
