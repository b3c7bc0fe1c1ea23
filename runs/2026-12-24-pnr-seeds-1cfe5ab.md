# make pnr-seeds with the synchronizers on tx_reset_level, 1cfe5ab, 2026-12-24

1cfe5ab gives the crossings' reset synchronizers the DCCA's input
(tx_reset_level) instead of tx_reset, so tx_reset's global ends only at
its 3,364 LSR pins (runs/2026-12-24-reset-level-inputs.md). The netlist
has 39,846 LUT4, 44,487 flip-flops, 182 EBR and 96 MULT18X18D. `make
pnr-seeds` ran in a worktree at 60c3ad2, whose RTL is 1cfe5ab's, on the
netlist that `make synth` wrote there.

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | 73274da seed 2 |
|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 78.42 | 81.99 | 88.61 | 82.12 | 96.02 |
| tx_clk | 125 | 98.42 | 92.96 | 91.87 | 96.29 | 98.87 |
| sel_clk | 75 | 79.59 | 79.06 | 81.77 | 79.59 | 84.91 |
| rgmii_rxc | 125 | 139.24 | 102.73 | 127.00 | 102.38 | 133.74 |
| tim_clk | 125 | 139.53 | 165.54 | 144.57 | 139.12 | 157.33 |
| sclk_left | 125 | 165.78 | 127.58 | 156.86 | 129.74 | 149.25 |
| sclk_right | 125 | 156.45 | 164.20 | 173.16 | 158.10 | 151.63 |

All four seeds legalised and routed (router2 65 to 100 iterations, 355 to
427 s), with no hold violation. check_globals passes on every seed for the
first time:

```
check_globals: global 7: tx_reset
check_globals: 8 globals, 0 problems
```

The crossing check passes on seeds 1 to 3 and fails on seed 4, where
rx_reset reaches three tx_clk synchronizers 8.00 to 9.45 ns after its
launch, against a bound of one tx_clk period:

```
check_crossings: FAIL synchronizer input rx_reset rx -> tx: 9.45 ns over one destination period 8.00 ns
check_crossings: 799 crossing nets, 3 problems
```

rx_reset is one flop driving the Ethernet port, lane_array and each lane's
candidate store copy, and on this seed its tx_clk synchronizers sat far
from it. No seed meets every clock. The committed seed misses more than it
did on 73274da, whose netlist differs only in those twelve D inputs, so
the seed-to-seed spread is as large as any change of this session. On seed
2 tx_clk is held back by the sequencer's second counter and the decision
builder, dp_clk by lane 3's solver operand registers and rgmii_rxc by
rx_reset into a lane's candidate store and the parser:

```
tx_clk, seed 2 (report worst -2.757 ns)
    1  -2.757  sequencer.second_tick
   31  -1.986  ethernet.decisions.body_take  (CE)
   48  -1.958  sequencer.seconds  (CE from tick_slot_in_second)
rgmii_rxc, seed 2 (report worst -1.734 ns)
    1  -1.734  lanes[0].lane_unit.candidates.write_reset  (LSR from rx_reset)
   20  -0.648  ethernet.parser.source_address  (LSR from rx_reset)
```

![placement of 1cfe5ab, seed 2](2026-12-24-pnr-seeds-1cfe5ab.png)
