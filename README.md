# caenozoic-mimo: scheduler-precoder image

The multi-user scheduler-precoder image of a 32-transmitter FDD radio unit, in
SystemVerilog, for the LFE5U-85F, speed grade 7, CABGA554. Each 1 ms slot the
distributed unit (DU) sends up to 48 candidates per carrier over gigabit
RGMII. For each of the 28 subband problems (two carriers of 14 subbands) the
image rebuilds the candidates' 32-port channels from a 128-beam codebook,
forms their correlation matrix, greedily grows a group of up to eight users
and solves power-normalized zero-forcing weights. The decisions go back to the
DU in one frame per slot and the weights leave on two LVDS links, one per
16-port beamforming device. Slot timing follows a timing endpoint's 125 MHz
clock, PPS and seconds line, and both links fall back to a marked single beam
when that reference is lost.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design as built: formats, arithmetic of rebuild, correlation and selector, messages, link frames, registers, request rules, slot timing, resets, units, sizes and margins |
| doc/arithmetic.rst | the solver's fixed-point steps and the gain word |
| doc/interface.rst | every top-level port and register, and the outcome where requests meet |
| doc/units.rst | internal interfaces between the units |
| doc/pinout.rst, constraints/ | the frozen pin and bank plan, the LPF and the tables it is checked against |
| doc/clocks.rst | clocks, PLL settings, edge clocks, crossings and resets |
| doc/floorplan.rst, flow/floorplan.py | the placement regions: the I/O band, the lanes and the shared selectors |
| doc/timing.rst | slot timing, reference loss, fallback and recovery as built |
| doc/selector.rst, doc/solver.rst, doc/lane.rst, doc/ethernet.rst | unit documents |
| doc/design_review.rst | the review record: failing cases, severities, fixes and covering tests |
| doc/verification.rst | the testbenches, the protocol models and what they cover |
| runs/ | records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs, in order: Verilator lint of all RTL, a docutils check of every
document, the model's unit tests and the constraint tests (pytest), the check
of the LPF against the frozen pin and clock tables, the unit testbenches
against the model, the smoke benches and the reset benches' planted faults,
the board unit benches, the short top-level testbench and its fallback pair
scenario, full synthesis with
`synth_ecp5` (with a check of the multiplier count), nextpnr packing for the
device with the constraint check on its log, the floorplan and control-set
checks, the netlist's clock crossings and memory write ports, and the
planted faults of `tests/mutants/table.csv`, each of which
must be caught.

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with NumPy, pytest and docutils. `.ci/run`
installs what is not on the machine. `build/` holds every output; a stage
reruns when the content of its inputs changes (`flow/stage.py`).

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole top level |
| `make docs-check` | every document parses without a warning |
| `make model-test` | pytest of the model and the constraint check |
| `make unit`, `make unit-<unit>` | unit testbenches against the model |
| `make top-short` | short top-level testbench |
| `make top-pair` | link resets aimed so that a flywheel boundary meets each part of the fallback pair, from the short run's binary |
| `make synth`, `make pack` | synthesis and packing with their checks |
| `make floorplan-check` | the floorplan's per-unit flip-flop count check on the netlist, and on a planted mismatch that must fail |
| `make control-sets` | the I/O band's count of (clock, LSR net, SRMODE) sets on the netlist against the legalised one's 51 |
| `make cdc-netlist` | every clock crossing of the netlist, those through logic included, against the crossing table of doc/clocks.rst |
| `make write-ports` | asynchronously reset flip-flops behind each memory write port, against the script's listed exceptions |
| `make control-set-tiles` | the tiles each floorplan region's flip-flop control sets need against its tiles, failing above 0.80 of a region (outside CI) |
| `make mutants` | planted faults, each must be caught |
| `make quality` | the model's quality run (outside CI) |
| `make cases` | regenerate tests/cases from the model |
| `make pnr SEED=n`, `make pnr-seeds` | place and route on one seed or four, with the constraint, timing, crossing, global and path checks (outside CI) |
| `make pnr-fallback`, `flow/pnr_fallback.sh SEED` | the fallback image placed, routed, checked as the full image is and packed (outside CI) |
| `make long`, `make load`, `make latency`, `make reference` | full-length top-level runs, the load run with a noise load and unbalanced slots, the latency run with the model's worst pairs of slots (outside CI) |
| `make netlist-correlation`, `make netlist-rebuild` | unit testbenches on the synthesized engine and rebuild |
| `make settings`, `make resets` | settings during traffic and each domain reset alone (outside CI) |
| `make planted-resets` | the handshake_drop, decision_builder, reset_group and core_loss benches, each on its planted faults, which must fail |
| `make board-units` | the flash updater, PHY management and link status benches from their register windows, each also on a planted fault |
| `make board` | the board units at top level: flash update, MDIO, link status faults and the board pins (outside CI) |
| `make model` | the protocol models (rumur, outside CI) |

## Status

The figures below come from the run records they name, each of which gives
its commit. The figures of the CI checks (lint, documents, model, units,
smoke tests, short top-level run and its fallback pair scenario,
synthesis, packing, floorplan, control-set, crossing and write-port checks,
planted faults and the two netlist runs) come from commit ddf63e5, on which
`.ci/run` (`make test`, four checks at a time) passed on a clean clone with
an empty HOME in 1,233 s on this machine's 15 cores, with top-level runs
sharing it: 17 of 17 planted faults caught, short run 430 passed, pair run
188 passed. The commits after ddf63e5 change this page, the run records,
doc/design_review.rst and doc/timing.rst, and `.ci/run` passed again on
d2bf29b in 1,117 s with the same counts. e0a5573 makes the fallback_pair
bench use the framer smoke test's receiver and one aimed-reset task, with
the same capture and results, and `.ci/run` passed on ae43333 after it in
1,116 s with the same counts. The routed figures come from 1f26edf, the framer
that holds command_ready low through a fallback pair's first copy; b79a11b
changes one comment of link_framer.sv after it, and every later commit
keeps that RTL, the synthesis script, the constraints and the floorplan.
`make resets`, `make settings`, `make board` and `make reference` ran on
1f26edf (runs/2026-12-25-top-regressions-1f26edf.md); the long, load and
latency runs are older and name their commits.

### Met

| Item | Figure | Where |
|---|---|---|
| Placed and routed on the device, timing not met (known issue 1) | 1f26edf with the I/O band, `make pnr-seeds` on seeds 1 to 4: seeds 2 to 4 legalise and route, 44,625 flip-flops, 182 EBR, 96 MULT18X18D, 8 DCCA, 42 I/O, no hold violation, check_globals 0 problems on each, routed crossing check 0 problems of 863 nets on seed 2 and 1 each on seeds 3 and 4 (known issue 18); every routed seed meets tim_clk, sel_clk and both sclk clocks, none dp_clk, tx_clk or rgmii_rxc; seed 1 legalises and router2 does not converge | runs/2026-12-25-pnr-seeds-1f26edf.md; ecb60b1 in runs/2026-12-24-pnr-seeds-ecb60b1.md (all four routed, rgmii_rxc met on three) |
| Frozen pinout | 42 ports, every LOCATE, IOBUF and FREQUENCY line checked against constraints/pins.csv, clocks.csv and the Trellis I/O database | `make constraints-test`, runs/2026-12-21-pinout-check.md |
| Fallback image, clocks and sign-off checks | 1f26edf, seeds 1 to 4: every clock met (tx_clk 144.36 to 159.49 MHz), no hold violation, and the full image's checks all pass: constraints, routed crossing check 0 problems of 2,503 nets (the fallback weights 0.96 to 3.38 ns), check_globals with the report and the assumed 3.0 ns insertion delay 0 problems, timing_paths; bitstream packed on each seed; the same on ecb60b1 and cc405c5 | `flow/pnr_fallback.sh 1` to `4`, runs/2026-12-25-pnr-seeds-1f26edf.md, runs/2026-12-24-pnr-seeds-ecb60b1.md |
| Model quality, 10,080 problems at 48 + 48 candidates, 41.7 to 69.9 dB spread | groups equal to float 99.84 % (bar 99 %); leakage at the member mean -70.7 dB, worst -51.0 dB (bar -30 dB); column norms 0.99764 to 1.00213 | runs/2026-12-21-model-quality.md |
| Short top-level run, real top level, drifting clocks, bad FCS, stalls, a short reset of every domain | 430 checks passed, 0 failed: every decision, register response and weight word on both links against the model; tim and tx reset before the first PPS, dp and sel forced at their synchronizers' inputs (each resets both, as one reset group), rx and each link reset alone during traffic, with a register read or status word in the first cycle after the rx, tx and link resets; with `--bad` 423 passed, 7 failed, each plant caught | `make top-short` (commit b49a105); 430 passed, 0 failed in CI on 090d827, and 430 passed, 0 failed on 1cfe5ab (runs/2026-12-24-reset-level-inputs.md); 430 passed, 0 failed in CI on ddf63e5 |
| Fallback pair at top level | 188 passed, 0 failed: no PPS, and a CONTROL link reset aimed at three flywheel boundaries, so that the boundary's fallback command meets the pair's first copy (first copy at +0.037 us), its second copy (-0.203 us) or comes before the pair (+0.301 us); both links send two whole marked frames after the abort words each time, the boundary's frame taking the second copy's place, cutting the second copy, or following the pair; with the framer before 1f26edf 178 passed, 6 failed (the first copy cut in its payload); with `--bad` 9 failed | `make top-pair` on 1f26edf, and in CI on ddf63e5; doc/verification.rst |
| Long top-level run, 20 slots of 48 + 48 candidates at 1 ms | 1,689 passed, 0 failed; latency 899.6 to 927.2 us against 1,500 us | `make long`, runs/2026-12-21-shared-selector.md; last rerun after the lane's dp_clk retiming (branch commit 338f9cf), 1,689 passed, worst latency 927.198 us; rerun on branch commit d1c3a6d, whose lane RTL is c683033's (the solver's op generator retiming), 1,689 passed, 0 failed, worst latency 927.214 us |
| Latency model, every ordered pair of two slots from 13 candidate mixes, loaded and not | worst 1,427.9 us (48 + 0 behind 48 + 8, loaded) against 1,500 us; 1,499.6 us with every unit at its testbench limit; taking the later grant wherever two offers to a shared selector come within 3.14 us | `pytest tests/model/test_schedule.py` (commit 6c03fb3), runs/2026-12-22-top-latency.md |
| Worst pairs at top level, the model's five worst pairs and their mirrors with the second slot's requests right behind the first's, loaded and not | 1,539 and 1,539 passed, 0 failed; worst latency 1,405.4 us (94.6 us inside 1,500 us), every slot at least 1.99 us under the model's figure for it | `make latency`, runs/2026-12-22-top-latency.md; rerun on branch commit 91a35aa (the lane's dp_clk retiming) with the same figures, 1,539 passed each way, worst 1,405.4 us; rerun on branch commit d1c3a6d, whose lane RTL is c683033's, 1,539 passed each way, worst 1,405.457 us loaded and 1,395.665 us plain, smallest margin to the model 3.375 and 1.983 us |
| Settings during traffic at top level | 917 passed, 0 failed: a codebook downloaded between one slot's requests and committed after them, refused staging writes, floor and noise writes, a forced fallback with two non-zero fallback beams on both links, lane 0's group FIFO filled to 64 of 64 words, and the fallback table steps (a FALLBACK frame across a slot boundary, writes from 12 cycles before to 60 after a boundary, tx resets during a copy), every fallback frame checked against the copy rule; with `--bad` 870 passed, 47 failed; the same bench on the RTL before the LUT RAM table gave 896 passed, 21 failed | `make settings` on the merged branch 855d3a4 and on c82a936, again on main at 662a040 after the lane and tx_clk retiming (917 passed, 0 failed); the settings_resets scenario beside it (a lane reset during the codebook copy, a noise write while a closed slot waits) 572 passed, 0 failed, with `--bad` 8 failed, on branch commit 632ac5d; doc/verification.rst; on main at 0168f61 917 and 572 passed, 0 failed, with `--bad` 46 and 8 failed (runs/2026-12-24-top-regressions-0168f61.md); on 73274da's RTL 917 and 572 passed, 0 failed (`--bad` not rerun, runs/2026-12-24-top-regressions-73274da.md); on cc405c5 917 and 572 passed, 0 failed (`--bad` not rerun, runs/2026-12-24-top-regressions-cc405c5.md); on 1f26edf 917 and 572 passed, 0 failed, with `--bad` 46 and 8 failed (runs/2026-12-25-top-regressions-1f26edf.md) |
| Each domain reset at top level | 2,515 passed, 0 failed: every domain reset alone in mid-traffic with first-cycle accesses, dp and sel as one reset group with 0x001D counting the slots lost exactly (+3 for two slots in the lanes and one at their port, +2 after a sel reset), a tx reset while a decision record crosses; with `--bad` 2,285 passed, 33 failed; after the retiming 2,506 passed, 0 failed; the reset_windows scenario beside it (an rx reset with a closed slot waiting, a lane reset between a slot's 0x0017 count and its done, lane resets at eight offsets from an acceptance, a tx reset in the records with the counters read three slots on) 1,331 passed, 0 failed, with `--bad` 6 failed | `make resets` (branch commit 3fb6ef6; branch commits 6619df0 and 632ac5d after the retiming), doc/verification.rst; on main at 0168f61 2,506 and 1,331 passed, 0 failed, with `--bad` 33 and 6 failed (runs/2026-12-24-top-regressions-0168f61.md); on 73274da's RTL 2,506 and 1,331 passed, 0 failed (`--bad` not rerun); on cc405c5 2,506 and 1,331 passed, 0 failed (`--bad` not rerun, runs/2026-12-24-top-regressions-cc405c5.md); on 1f26edf 2,506 and 1,331 passed, 0 failed, with `--bad` 33 and 6 failed (runs/2026-12-25-top-regressions-1f26edf.md) |
| Board units at top level | 1,661 passed, 0 failed: flash update written, read back and reloaded, bad CRC refused, fallback region refused, an update cut by a flash reset and retried, traffic during an erase, MDIO reads and writes during traffic and while another is in flight, link status faults and losses, the board pins; 17 fewer repeats of per-frame checks than on 4c90748 (1,678), because register answers now take 16 ns longer and three status polls end one poll sooner, with the same set of checks; 1,670 passed, 0 failed on 662a040 after the tx_clk retiming, whose extra repeats were not traced | `make board` (commits 733ddfb, 662a040); on main at 0168f61 1,670 passed, 0 failed, with `--bad` 3 failed; on 73274da's RTL 1,670 passed, 0 failed (`--bad` not rerun); on cc405c5 and on ecb60b1 1,670 passed, 0 failed (`--bad` not rerun, runs/2026-12-24-top-regressions-cc405c5.md); on 1f26edf 1,670 passed, 0 failed, with `--bad` 3 failed (runs/2026-12-25-top-regressions-1f26edf.md) |
| Reference loss and return at top level | 2,331 passed, 0 failed after the link and timing retiming (branch commit 15e4c81); eight faults, each marked on both links in 0.21 to 1.20 us (bound 10 us), recovery without a reload, a late PPS after a missing one not taken; on the LUT RAM table's branch 2,235 passed, 0 failed, and on main at 662a040 after the lane and tx_clk retiming 2,233 passed, 0 failed (known issue 12); with a link reset alone during a fault and one inside a fallback frame, and the sequencer owing both links an abort and the fallback frame when a link reset begins during fallback, 2,945 passed, 0 failed, with `--bad` 11 failed, on branch commit 632ac5d | `make reference`, runs/2026-12-23-ooc-link-timing.md; the 632ac5d run from the resets run's binary (doc/verification.rst); on main at 0168f61 `make reference`, now from the resets run's binary, 2,945 passed, 0 failed, with `--bad` 11 failed; on 73274da's RTL 2,945 passed, 0 failed (`--bad` not rerun); on cc405c5 2,945 passed, 0 failed (`--bad` not rerun); on 1f26edf 2,945 passed, 0 failed, with `--bad` 11 failed (runs/2026-12-25-top-regressions-1f26edf.md) |
| Unit testbenches against the model | rsqrt 3,208, rebuild 43, correlation 17, selector 43, solver 51 checks, none failed; selector within 3,700 cycles at n = 48 scaled with n, solver within 5,000 | `make unit` |
| Smoke tests | receive ring and parser, framer (32 cases: aborts in every part of a frame, and a fallback command or a second abort offered in every part of a fallback pair), timing (60 checks: outages, corrected and frozen words, the table copy and recovery sweeps), ebr_sdp, shared selector, link status, ethernet_fifo, pulse_cross, candidate_handover, candidate store, handshake_drop, decision_builder, the reset group, eight losses of the core lock (core_loss), a CUTOFF change, a flipped abort word (10 cases), the slot number crossing (65,536 values at three clock pairings) the fallback table copy with the bridge and the sequencer (113 cases, 708 commands), the status receiver after a low stop bit (status_break, 19 checks, and one review check missed, known issue 20) the growth floor in the matrix store's offer (floor_offer, 16 checks) and the fallback pair on the sequencer, both crossings and both framers (fallback_pair, 11,650 checks, 1,015 failing on the framer before 1f26edf); none failed, each new bench seen to fail on its bad input | `make smoke` (in CI on ddf63e5) |
| Protocol models | 32 variants of formal/ give their expected outcome: the built forms of the candidate buffers and the weight buffers pass, and each planted fault fails its property | `make model` (outside CI), doc/verification.rst (commit 72d561e) |
| Correlation engine rate | 9,419 cycles at n = 48 (9,408 + 11 fill) | tests/unit/correlation_engine |
| Multipliers | 96 MULT18X18D, no fabric multiplier | `make synth` |
| Netlist runs | the correlation engine's and the rebuild's unit testbenches on their synthesized netlists, 17 and 43 checks passed, none failed; each fails on a planted pipeline fault | `make netlist-correlation netlist-rebuild`, runs/2026-12-22-rebuild-netlist.md |
| Noise load and unbalanced slots at top level, 16 slots at 1 ms | 1,433 passed, 0 failed with NOISE0 = 2,048 and NOISE1 = 3,072 (every solve regularized); latency 333.5 to 937.5 us, every slot accepted within 28 us | `make load`, runs/2026-12-22-top-load.md (not rerun this session) |
| Planted faults | every drawn row caught (one in the LPF, the others in the lane units, the Ethernet port and its FIFO, the framer, the sequencer, slot timing, the flash updater, the MDIO master and link status); rows 5, 14 and 16 shown equivalent, rows 4 and 6 retired with their deleted logic, each with its reason | `make mutants`, tests/mutants/table.csv, doc/verification.rst |
| Out-of-context closure of the units, a third above each clock | the lane on dp_clk 132.2 to 138.4 MHz (target 125) with its EBRs pinned by flow/ooc_lane_anchor.py, since the static placer does not legalise the lane's EBRs alone, after the solver's op generator and the rebuild's flags were retimed (branch commit 709e34c; the final exponent encoder of 2661ada was synthesized but not placed, runs/2026-12-23-ooc-solver-dp.md); before that, framer 218.6 to 229.8, slot timing 190.2 to 209.7, reference monitor 202.6 to 221.9, sequencer 194.4 to 215.6 and flash updater 184.8 to 196.6 MHz (target 167); the lane alone on rx_clk 190.6 and 224.9 MHz with its EBRs pinned (target 167); from earlier records, before this session's changes to them: selector 119.5 to 123.2 (target 100), correlation 159.1, rebuild 144.1 (target 125) | runs/2026-12-23-ooc-link-timing.md, runs/2026-12-23-fallback-image-733ddfb.md, runs/2026-12-23-ooc-lane-rx.md, runs/2026-12-23-lane-area.md, runs/2026-12-21-ooc-*.md |
| Ethernet port out of context at 167 MHz, seeds 1 to 3, EBRs at their floorplan sites | after the tx logic fixes (branch commit 2996146) tx_clk 167.4, 171.4 and 174.5 MHz and rx_clk 174.4, 176.4 and 167.5 MHz; before them, on the RTL of 0168f61, tx_clk 166.5 and 161.2 MHz (missed) and 173.3 MHz, rx_clk 183.9 to 202.6 MHz | `flow/ooc.sh NAME anchored 1 2 3`, runs/2026-12-24-ooc-tx-logic.md |

### Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Timing does not close on the full device, so `make pnr-seeds` fails.
   On 1f26edf (runs/2026-12-25-pnr-seeds-1f26edf.md) seeds 2 to 4 legalise
   and route with no hold violation and check_globals clean, and seed 1
   legalises but router2 does not converge (10,561 overused wires at
   iteration 95, where it was stopped). No routed seed meets every clock:
   tx_clk 87.58 to 101.90 MHz, dp_clk 81.73 to 86.51 MHz and rgmii_rxc
   102.59 to 123.41 MHz on every one. tim_clk, sel_clk and both sclk clocks
   meet on all three. On ecb60b1, whose RTL differs only in the framer's
   command_ready, all four seeds routed and three met rgmii_rxc
   (runs/2026-12-24-pnr-seeds-ecb60b1.md), and on cc405c5 seed 2 met dp_clk
   (94.86 MHz, runs/2026-12-24-pnr-seeds-cc405c5.md), so the spread between
   seeds and between nearly equal netlists is as large as any change of the
   last sessions. tx_clk is held back by logic that
   spans the I/O band (the decision builder's ready flag and body take
   between its records EBR and the MAC, the sequencer's second counter),
   rgmii_rxc by rx_reset's LSR fan-out, and dp_clk by single lane registers
   and by framer write data bits into their EBRs. Each unit still meets a
   third above its clock out of context. Earlier runs and plans are in
   runs/2026-12-24-pnr-seeds-1cfe5ab.md, runs/2026-12-23-pnr-seeds-c683033.md,
   runs/2026-12-23-pnr-legaliser.md, runs/2026-12-23-pnr-io-band.md and
   doc/floorplan.rst.
2. The solver takes 3,984 cycles per problem at K = 8 in its smoke test
   (4,026 in its unit testbench, one cycle more than before its output
   register) against the estimate of 2,900, and 4,902 under a noise load
   (4,944; limit 5,000). The latency run (runs/2026-12-22-top-latency.md)
   sent the schedule model's five worst pairs of slots and their mirrors at
   top level, the second slot's requests right behind the first's, with a
   load and without; rerun after the lane's dp_clk work (branch commit
   01ef4eb), 1,539 and 1,539 passed, worst slot 1,405.4 us, 94.6 us inside
   the bound, smallest margin to the model 1.99 us. The model (commit
   6c03fb3) gives 1,427.9 us for its worst pair. It is an upper bound only
   while the image drifts from it by less than 3.14 us per slot; a selector
   pass well under its formula or a group of fewer than eight members can
   drift further. At the unit testbenches' limits the model gives 1,499.6
   us, 0.4 us inside the bound (1,485.5 us before the near-tie window grew
   from 2.99 to 3.14 us with the solver's 42-cycle difference between its
   two benches), which the top level cannot show, and 20 of the model's 338
   ordered pairs have run at top level.
3. The dp and sel domains are one reset group: a reset of either resets
   both, and the slots in the lanes are lost and counted once in 0x001D
   (doc/specification.rst, "Resets of one domain"). The top-level reset
   steps that were missing now run: the reset_windows scenario beside
   `make resets` (1,331 passed, 0 failed, `--bad` 6 failed), the
   settings_resets scenario beside `make settings` (572 passed, `--bad` 8
   failed) and two link resets during reference faults in the reference
   run (2,945 passed, `--bad` 11 failed), all on branch commit 632ac5d,
   which holds the current RTL less the framer's bank registers and the
   solver's retiming
   (doc/verification.rst). These runs found that the link that was not
   reset sent its fallback frame once, not twice, when the other link was
   reset during a fault; the link sequencer now owes both links an abort
   and the fallback frame in that case (design review, findings from the
   runs, row 2). On main at 0168f61 `make resets`, `make settings`, `make
   board` and `make reference` passed with the counts of their last runs,
   and every bad input failed (runs/2026-12-24-top-regressions-0168f61.md).
   `make reference` now runs from the resets run's binary, because GCC at
   -Os had not finished the bench's main initial process after 75 minutes.
   Still not built at top level: a lane reset while a done overtakes its
   slot's last record (no traffic was found to make it), a reference fault
   that begins while one link is in reset, a tx reset during a management
   frame or a flash command, and the other cases listed under "Not
   covered" in doc/verification.rst. The shared selector's smoke test runs
   sel_clk alone, with no reset in mid-traffic and no drift against
   dp_clk.
4. Parts that rest on assumptions or cannot run here: the link status word's
   format is assumed, the flash part, sector size and boot addresses are
   assumed (doc/specification.rst), and the configuration engine's own
   fallback to the image at address 0 after a bad image needs the hardware.
   The fallback image meets every clock and passes the full image's
   sign-off checks on all four seeds of 1f26edf, ecb60b1 and cc405c5, and
   packs (runs/2026-12-25-pnr-seeds-1f26edf.md). `make flash-image` also needs
   the full image, which misses its clocks, so it fails and no flash image
   is assembled.
5. Release items not yet done: line coverage, a netlist smoke test of the
   whole image (only the correlation engine's and the rebuild's netlists
   run, `make netlist-correlation netlist-rebuild`), a four-state Icarus
   run of the top level, the bitstream of an image that meets its clocks,
   and the interface timing budgets (the flash pins' budget uses assumed
   figures). The routed crossing check (flow/check_crossings.py) runs on
   every seed of `make pnr-seeds` and of flow/pnr_fallback.sh. It cannot see
   a crossing whose net meets local logic before its first flop, because
   nextpnr names such a net after the local clock. `make cdc-netlist`
   (flow/check_cdc.py) finds those in the synthesized netlist and lists one,
   the fallback weights from the sequencer's tx_clk copy into the framers'
   rings. Their routed delay is bounded in the fallback image, where
   nextpnr names all 2,048 nets after tx_clk (0.96 to 3.38 ns on 1f26edf), but in the
   full image nextpnr reports them under the sclk and no check bounds them
   (doc/clocks.rst, Crossings through logic). The routed check also rests
   on two things it cannot see: that the last candidate's valid flag is set
   before the buffer's close toggle leaves (not checked cycle by cycle in
   simulation), and that its class of candidate flags, which matches any
   rgmii_rxc net into a dp_clk flip-flop of the same lane, holds no other
   kind of path. The structural check lets five kinds of held source (a
   handshake's or a status receiver's held word, a dual-clock FIFO's LUT RAM
   data, the candidate flags and the serializer reset) pass local logic
   before their first flop, on the strength of their protocols, and traces
   no top-level input, PLL lock or control input of a PLL, ECLKSYNCB or
   CLKDIVF.
6. The regularized path saturates its diagonal load once N reaches
   2^(2 s_k); above about N = 2^18 the fixed weights no longer follow the
   floating-point regularized solution (runs/2026-12-21-model-quality.md).
7. The leakage figure seen from the layer side (strongest other member's
    power from a layer) reaches -15.2 dB with 12 candidates; the bar is met
    at the member, which is the statistic of the quality record.
8. The DP16KD simulation models in tests/top/models (36-bit mode) and
    tests/unit/netlist (9, 18 and 36-bit modes, of which only the 9-bit mode
    has run) and the MULT18X18D model in tests/unit/models are the
    project's own reading of the primitives, because Yosys ships only
    blackboxes for them. They have not been compared with each other or
    with the vendor's models, and the other primitive models are checked
    only against each other.
9. The receive ring holds at most 16 frames, so a burst of short frames
    behind a stalled parser is cut there; the DU must wait for each register
    response while requests flow (doc/interface.rst).
10. One finding of the board review stays open: the image's own MDIO ones
    come from the board's pull-up, and no budget states the rise time that
    the pull-up and the load must meet (row 13). The status word's bit-rate
    tolerance (row 9) is not stated either. The fallback image's start
    record check (row 19) has run only in the flash updater's unit
    testbench, not in a top-level run of the fallback image. `make
    flash-image` now writes the start record into the assembled image and
    checks it (a record with its CRC one bit off is refused), but that has
    run only on a trial assembly with the fallback bitstream in both
    places, since the full image misses its clocks. The SPI budget of the
    flash pins uses assumed figures and has not been checked against routed
    delays.
11. The Ethernet port's register FIFO (ethernet_fifo, register operations
    from rgmii_rxc to tx_clk) takes a word at up to three write-clock edges
    after its read side is reset, before the write side sees the reset, and
    then clears it. The FIFO test allows and counts these (3 to 25 per
    setup). At top level this can lose part of a register frame in flight
    when tx_reset comes; how the register bridge answers such a frame was
    not examined.
12. The reference run gave 2,331 checks after the link and timing retiming
    and 2,235 on the branch that holds the fallback table in LUT RAM, none
    failed on either. The count depends on how many link frames the bench
    sees, so the fallback frames' later start after a fault (they now wait
    for the boundary's table copy) may be the cause, but that was not
    confirmed. On main at 662a040, after the lane and tx_clk retiming moved
    the sequencer's commands by one to two cycles, it gave 2,233, none
    failed.
13. Register answers over the peripheral bus take two tx_clk cycles (16 ns)
    longer than before its registers, so a register frame ends two cycles
    later; a 180-operation frame still takes about 1,100 of the 1,488 cycles
    its response needs on the line, but doc/interface.rst sets no cycle
    aside for this.
14. tx_reset reaches its LSR pins (3,364 in `make synth`'s netlist, 2,784 in
    the fallback image's) over a primary clock network (global 7), and
    nextpnr times the DCCA and the global as 0 ns. The reset synchronizers
    in other domains that sample the tx side's reset take tx_reset_level,
    the DCCA's input, so the global ends only at LSR pins, and check_globals
    passes on every routed seed of both images on 1f26edf. The global's insertion
    delay is still not in nextpnr's report; check_globals adds an assumed
    3.0 ns (not from the data sheet) and fails when no report is given
    (doc/clocks.rst, Resets).
15. Link status: since the tx logic fixes a status word that arrives exactly
    43,750 cycles after the one before it lets a one-cycle loss through
    (counted in LOSSES and EVENTS bit 7), where it used to arrive just in
    time. This was worked out from the RTL and not simulated
    (runs/2026-12-24-ooc-tx-logic.md). The Ethernet port's rx_clk figure out
    of context fell by 16 to 28 MHz with the same fixes, although no receive
    logic changed, and was not traced.
16. Two planted inputs of the top-level runs are weaker than their records
    say: the settings run's `--bad` gives 46 failures on 0168f61 against 47
    recorded earlier (the plant on link 1's first fallback beam shows in
    three fallback frames instead of four, not traced), and one of the
    reference run's plants flips a word in the first slot's frame, which the
    clock stop cuts and the bench skips, so all 11 failures come from the
    link reset plants (runs/2026-12-24-top-regressions-0168f61.md). `make
    long`, `make load` and `make latency` still build at -Os, whose compile
    of the bench's main process did not finish in 75 minutes for the
    reference run, and were not run this session.
17. Neither control-set figure predicts the strict legaliser's stalls. `make
    control-sets` counts the band's (clock, set/reset net, SRMODE) sets
    against 51, the count of cc405c5's, ecb60b1's and 1f26edf's netlists,
    which legalised on all four seeds (47 before the write-port registers lost
    their reset). It catches
    the tx reset copies, but not the framer's no-reset bank registers of
    fad4c88, which stalled two seeds of four without a new set. `make
    control-set-tiles` (outside CI) gives each region's tile demand, and the
    band's ratio does not separate the netlists that stalled from those that
    legalised (doc/floorplan.rst, Control sets).
18. The routed crossing check fails on some seeds. rx_reset reaches a
    tx_clk synchronizer 9.34 and 8.02 ns after its launch on seeds 3 and 4
    of 1f26edf (9.12 ns on seed 3 of ecb60b1, 8.71 ns on seed 2 of cc405c5,
    9.45 ns on seed 4 of 1cfe5ab), against a bound of one tx_clk period.
    rx_reset is one flop whose loads span the Ethernet port, lane_array and
    the lanes' candidate stores, and nothing holds its tx_clk synchronizers
    near it (runs/2026-12-25-pnr-seeds-1f26edf.md).
19. The write-port check looks one flip-flop stage back from each memory.
    A reset flop further up a write path, such as the solver's registers
    ahead of lane control's weight write registers, is not seen; the design
    review of the framer's write port worked that path by reading only
    (doc/design_review.rst).
20. A status line held low from outside while the device goes on sending,
    and let go inside one of its words, starts a word at the next falling
    edge, which is a data bit. The design review worked 34 % of such
    releases into a valid word and 18 % into a device fault until the
    device's next word (doc/design_review.rst, review of the status break,
    row 2). Its fix, a 20-bit quiet wait after every framing error, was
    not taken, because it also drops a word that a device starts within 20
    us of a framing error, which the specification's start at a falling
    edge takes. tests/unit/status_break reports that case as a review miss.
21. When nextpnr stops without writing a routed design, the sign-off
    checks of flow/sign_off.sh read whatever report and routed design an
    earlier run left in the same folder. The script still fails on
    nextpnr's status, but the other statuses on its line then belong to
    the earlier run. Seed 1 of 1f26edf, stopped while router2 diverged,
    printed `constraints 0, crossings 0, globals 0` from ecb60b1's files
    (runs/2026-12-25-pnr-seeds-1f26edf.md). flow/stage.py does not remove
    a stage's outputs before it runs the command.
