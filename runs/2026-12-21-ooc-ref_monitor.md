# Out-of-context run of ref_monitor, 2026-12-21

ref_monitor runs on tx_clk at 125 MHz, so its target is 167 MHz. The first
run missed it at 164.5 MHz and the version with a three-stage candidate check
passes at 173.9 MHz.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit b74c81a
(rtl/common/sync_bits.sv, rtl/timing/toggle_check.sv, rtl/timing/ref_monitor.sv).

## Commands

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/timing/toggle_check.sv rtl/timing/ref_monitor.sv --top ref_monitor; \
          synth_ecp5 -nowidelut -top ref_monitor -json build/timing/ooc/ref_monitor.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/timing/ooc/ref_monitor.json \
             --placer static --threads 1 --freq 167 --seed 1 --report build/timing/ooc/ref_monitor_report.json \
             --log build/timing/ooc/ref_monitor_nextpnr.log
```

## Results

| Resource | Used |
|---|---|
| LUT4 | 477 (147 logic, 330 carry) |
| FF | 225 |
| DP16KD, MULT18X18D | 0, 0 |

| Version | tx_clk Fmax |
|---|---|
| 48-bit tolerance compare in the decision cycle | 164.53 MHz |
| compare registered before the decision (commit b74c81a) | 173.91 MHz |

The first worst path went from the differences through the 48-bit compare
with the tolerance into the accept and count flops, 6.08 ns. The compare now
has its own cycle, so a decision takes three tx_clk cycles after the
candidate arrives. The worst path is now the outage second counter,
5.75 ns.
