# Out-of-context run of link_sequencer, 2026-12-21

The sequencer runs on tx_clk at 125 MHz, so its out-of-context target is
167 MHz. The first run missed it at 140.2 MHz, and with the late-slot check
registered it passes at 169.9 MHz.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit 425221a
(rtl/mimo_pkg.sv, rtl/timing/link_sequencer.sv), run again on commit b74c81a
with the same result.

## Commands

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/timing/link_sequencer.sv --top link_sequencer; \
          synth_ecp5 -nowidelut -top link_sequencer -json build/timing/ooc/link_sequencer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/timing/ooc/link_sequencer.json \
             --placer static --threads 1 --freq 167 --seed 1 --report build/timing/ooc/link_sequencer_report.json \
             --log build/timing/ooc/link_sequencer_nextpnr.log
```

## Results

| Resource | Used |
|---|---|
| LUT4 | 301 (177 logic, 124 carry) |
| FF | 1,179, of which 1,024 hold the fallback table copy |
| DP16KD | 0 |
| MULT18X18D | 0 |

| Version | tx_clk Fmax |
|---|---|
| late check in the same cycle as the take | 140.17 MHz |
| late check registered (commits 425221a and b74c81a) | 169.87 MHz |

```
Info: Max frequency for clock 'tx_clk': 169.87 MHz (PASS at 167.00 MHz)
```

In the first run the worst path went from current_slot through the 16-bit
subtraction of the late check, the take decision and the command priority
into the command and buffer registers, 7.1 ns. The check is now a register
computed from the previous cycle's target and slot number. A finished slot
therefore waits one cycle after it arrives, and one after every slot
boundary, before it is judged. The worst path is now the flywheel compare and
increment, 5.89 ns against 5.99 ns, so there is only 0.1 ns of slack.

The timing smoke test (tests/unit/timing_smoke/run.sh) passed on the
registered version.
