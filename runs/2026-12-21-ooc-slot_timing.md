# Out-of-context run of slot_timing, 2026-12-21

slot_timing runs on tim_clk at 125 MHz, so its target is 167 MHz. The first
version reached only 115.8 MHz, below its own clock. With the seconds word
checks and the second-boundary window registered it passes at 197.0 MHz.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. RTL of commit b74c81a
(rtl/timing/slot_timing.sv).

## Commands

```
yosys -p "read_slang rtl/timing/slot_timing.sv --top slot_timing; \
          synth_ecp5 -nowidelut -top slot_timing -json build/timing/ooc/slot_timing.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/timing/ooc/slot_timing.json \
             --placer static --threads 1 --freq 167 --seed 1 --report build/timing/ooc/slot_timing_report.json \
             --log build/timing/ooc/slot_timing_nextpnr.log
```

## Results

| Resource | Used |
|---|---|
| LUT4 | 754 (448 logic, 306 carry) |
| FF | 565 |
| DP16KD, MULT18X18D | 0, 0 |

| Version | tim_clk Fmax |
|---|---|
| 48-bit word compares in the cycle of the fault decision | 115.77 MHz |
| word compares one cycle after the word | 135.08 MHz |
| window flags registered from the counters' next values (commit b74c81a) | 197.01 MHz |

```
Info: Max frequency for clock 'tim_clk': 197.01 MHz (PASS at 167.00 MHz)
```

The first worst path ran from the decoded word through the 48-bit compare
with the expected word, the fault priority and the event word multiplexer,
8.6 ns. The second ran from the 17-bit slot counter compares of the window
through the fault decision into the 48 event word flops, 7.4 ns. The word
checks now take one cycle after the word ends, which delays a wrong-seconds
flag by 8 ns, and the window flags are computed a cycle ahead and cleared on
a realignment. The event word is loaded with the last word for every event.
The worst path is now from the lock flop to the event word, 5.08 ns.

The timing smoke test passed on this version, with pulses 2 cycles early and
late taken and 3 cycles early and late flagged.
