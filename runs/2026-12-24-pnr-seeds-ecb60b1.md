# make pnr-seeds and the fallback image's seeds on ecb60b1, 2026-12-24

ecb60b1 differs from cc405c5 (runs/2026-12-24-pnr-seeds-cc405c5.md) only in
the status receiver, which waits for a high line after a low stop bit
instead of a 20-bit quiet time. `make synth` gave 39,956 LUT4, 44,623
flip-flops, 182 EBR and 96 MULT18X18D, and `make synth-fallback` 7,545
LUT4, 10,168 flip-flops and 20 EBR. `make pnr-seeds` and
flow/pnr_fallback.sh 1 to 4 ran side by side on those netlists, with a
top-level run and a CI run sharing the machine.

## Full image

| Clock | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | cc405c5 seed 2 |
|---|---|---|---|---|---|---|
| dp_clk | 93.75 | 81.05 | 80.55 | 89.65 | 86.76 | 94.86 |
| tx_clk | 125 | 93.77 | 90.24 | 109.99 | 90.88 | 100.96 |
| sel_clk | 75 | 81.25 | 87.18 | 74.35 | 84.40 | 84.40 |
| rgmii_rxc | 125 | 125.44 | 126.68 | 95.11 | 125.13 | 108.20 |
| tim_clk | 125 | 156.86 | 161.86 | 155.42 | 127.18 | 154.20 |
| sclk_left | 125 | 159.03 | 166.03 | 172.50 | 153.05 | 156.96 |
| sclk_right | 125 | 153.40 | 157.68 | 152.56 | 143.23 | 165.67 |

All four seeds legalised and routed (router2 240 to 308 s) with no hold
violation, and check_globals passed on each. No seed meets every clock:
tx_clk and dp_clk miss on all four, sel_clk on seed 3 and rgmii_rxc on
seed 3. A change confined to the status receiver moved every clock by
several MHz against cc405c5, which is the seed-to-seed spread seen before. On seed
2 tx_clk misses on the decision builder's ready flag and body take, and
dp_clk on a framer write data bit into its EBR (-1.749 ns) and a solver's
op register:

```
tx_clk, seed 2 (report worst -3.081 ns)
   33  -3.081  ethernet.decision_ready
    1  -2.187  ethernet.decisions.body_take
dp_clk, seed 2 (report worst -1.749 ns)
    1  -1.749  gen_buffer[1].gen_bank[4].bank.gen_block[0].block  (DIA17 from gen_link[0].framer.write_data_TRELLIS_FF_Q_17)
```

The crossing check passes on seeds 1, 2 and 4 (863 nets) and fails on seed
3, where rx_reset reaches three tx_clk synchronizers 8.07 to 9.12 ns after
its launch. The same seed misses rgmii_rxc on rx_reset's LSR fan-out
(-2.514 ns into the register count crossing and the receive events). The
floor's held bits are among the dp to sel held words (109 nets, 0.80 to
3.43 ns). nextpnr again named none of the fallback weights' nets after
tx_clk in the full image.

![placement of ecb60b1, seed 2](2026-12-24-pnr-seeds-ecb60b1.png)

## Fallback image

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| tx_clk | 125 | 141.26 | 163.80 | 149.32 | 146.52 |
| rgmii_rxc | 125 | 189.90 | 186.32 | 172.12 | 177.05 |
| tim_clk | 125 | 194.14 | 180.67 | 193.39 | 181.29 |
| sclk_left | 125 | 214.50 | 197.94 | 225.68 | 199.60 |
| sclk_right | 125 | 226.45 | 182.65 | 207.25 | 219.20 |

Every seed met every clock with no hold violation and passed the
constraint check, the crossing check, check_globals with the report and
timing_paths, and was packed:

```
check_crossings: tx -> sclk_left fallback weights: 1024 nets, 1.00 to 2.88 ns
check_crossings: tx -> sclk_right fallback weights: 1024 nets, 1.04 to 2.80 ns
check_crossings: 2503 crossing nets, 0 problems
check_globals: 8 globals, 0 problems
pnr_fallback seed 1: nextpnr 0, constraints 0, timing 0, crossings 0, globals 0, paths 0
```

Over the four seeds the fallback weights arrive in 0.96 to 3.08 ns.

## Netlist checks and CI

```
check_control_sets: 51 control sets in the band (23 synchronous), 10218 flip-flops, limit 51
check_write_ports: 221 memories, 1230 write ports, 113 with reset flip-flops behind them, 113 excepted, 0 failing
check_cdc: 2503 crossing pins and blocks, 0 problems
```

`.ci/run` passed on a clean clone of ecb60b1 with an empty HOME in 999 s:
top_short 430 passed, 0 failed, 17 of 17 planted faults caught. `make
board` passed 1,670 on ecb60b1 (runs/2026-12-24-top-regressions-cc405c5.md).

## Sign-off script (687f8e0)

687f8e0 moves the checks that pnr.sh and pnr_fallback.sh each ran after
nextpnr into flow/sign_off.sh. `flow/sign_off.sh "pnr seed 3"
build/pnr/seed3 build/synth/mimo_top.json 1` on this run's seed 3 gave the
same line as pnr.sh had, and the same crossings.txt:

```
pnr seed 3: nextpnr 1, constraints 1, timing 1, crossings 1, globals 0, paths 0
```

`flow/pnr_fallback.sh 1` reran nextpnr, since the script is an input of its
stage, and gave the same clocks (tx_clk 141.26 MHz), the same checks
(2,503 crossing nets, 0 problems; 8 globals, 0 problems) and a
configuration that packing found unchanged. The full image's seeds were
not rerun through pnr.sh.
