# Link framer, slot timing and reference monitor out of context, 2026-12-23

On the routed image of d09841b (runs/2026-12-23-pnr-seeds.md) the link
clocks reached at most 98.0 (sclk_left) and 102.5 MHz (sclk_right) and
tim_clk 114.5 MHz against 125 MHz. The worst paths were the framer's
unregistered command decode (five LUT levels from the command crossing into
the word select), its bank and half select behind the EBR (four levels) and
slot timing's realignment into the enables of the slot counters, with the
last net 4.4 ns long. We counted the LUT levels of each unit's own netlist
and timed each unit alone, since the full die adds routing to every level.

Tools: Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1. "Before" is commit
4c90748, "after" is 97cef98 for the framer and slot timing, 389e274 for the
reference monitor and d076973 for the sequencer.

## Commands

The same as runs/2026-12-21-ooc-link_framer.md and the other unit records,
with seeds 1 to 3 and the detailed report:

```
yosys -p "read_slang rtl/mimo_pkg.sv rtl/common/ebr_sdp.sv rtl/link/link_framer.sv \
          -v /usr/local/share/yosys/ecp5/cells_sim.v --allow-lib-module-redef \
          -I /usr/local/share/yosys/ecp5 --top link_framer; \
          synth_ecp5 -nowidelut -top link_framer -json link_framer.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json link_framer.json \
             --placer static --threads 1 --freq 167 --seed 1 --report report1.json \
             --detailed-timing-report --log nextpnr1.log
```

The LUT levels are the longest chain of LUT4 cells between two registers in
the synthesized netlist, with a carry chain counted as one level, taken for
every flip-flop and EBR input.

## Results

| Unit | Version | Fmax, seeds 1 / 2 / 3 (MHz) | Most LUT levels | Endpoints at that depth | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| link_framer (sclk) | before | 148.6 / 158.1 / 166.1, all fail | 5 | 31, and 624 at 4 | 1,686 | 917 |
| link_framer (sclk) | after | 219.8 / 218.6 / 229.8 | 3 | 207 | 1,268 | 998 |
| slot_timing (tim_clk) | before | 172.7 / 173.6 / 174.7 | 5 | 94, and 170 at 4 | 473 | 565 |
| slot_timing (tim_clk) | after | 194.1 / 206.0 / 202.6 | 4 | 22 | 423 | 600 |
| slot_timing (tim_clk) | 6bd5386 | 199.4 / 190.2 / 209.7 | 4 | 21 | 428 | 600 |
| ref_monitor (tx_clk) | before | 173.9 / 164.1 / 174.3 | 5 | 52 | 147 | 225 |
| ref_monitor (tx_clk) | after | 221.9 / 204.1 / 202.6 | 5 | 1 | 145 | 229 |
| link_sequencer (tx_clk) | before | 184.8 / 176.3 / 176.6 | 5 | 53 | 197 | 1,182 |
| link_sequencer (tx_clk) | after | 214.3 / 215.6 / 194.4 | 5 | 70 | 198 | 1,188 |

The framer's dp_clk side stays at 256 to 274 MHz. Before, the framer failed
167 MHz out of context on every seed.

| Unit | Worst path before | Worst path after |
|---|---|---|
| link_framer | command_ready through the command take, its kind decode and the state decode into a state flop's enable, 6.73 ns, four LUTs, 5.44 ns of routing (seed 1); the CRC loop through five LUTs (seeds 2 and 3) | an EBR's DOB (0.84 ns clock to output) through the three LUTs of the bank select into bank_word, 4.55 ns, 3.09 ns of routing |
| slot_timing | tick_valid through the tick load decode into the enables of tick_slot and seconds, four LUTs, 5.72 to 5.79 ns | pps_word through the seconds word compare, four LUTs, 4.85 ns (seed 2); the time since pps_high through a carry chain (seeds 1 and 3) |
| ref_monitor | the tolerance compare and the step counter into event_pair and the step flops, five LUTs | tim_clk's toggle check, 4.51 ns |
| link_sequencer | the flywheel compare into the slot clock's enables, 5.41 to 5.67 ns | the finished slot's take decision into the buffer bookkeeping, five LUTs, 4.64 to 5.14 ns |

```
Info:   clk-to-q  0.84  0.84 Source gen_buffer[0].gen_bank[1].bank.gen_block[0].block.DOB10
Info:      logic  0.21  4.43 Source bank_merged_LUT4_Z_18.F
Info: 1.46 ns logic, 3.09 ns routing
Info: Max frequency for clock 'sclk': 219.78 MHz (PASS at 167.00 MHz)
```

## Cause and fix

The framer decoded the crossing's command word and its own state in the
same cycle as every action on them, so the crossing's output reached the
word select, the CRC enable and the 512 ring flops through four or five
LUTs. It now registers the command first. The state machine runs a cycle
later, and the word pipeline is a stage shorter, so the words on the link
are unchanged. The buffers are read two words ahead by a counter of their
own, so the EBR output register, a registered bank select and the half
select each have a cycle. The last payload word and the fallback payload
are flags taken a cycle ahead, each ring group of eight words has its own
load and turn flops, and the CRC takes each word's share of the update a
cycle ahead and folds the old CRC in XOR groups of four, kept through
synthesis, because ABC otherwise mapped the fold into four levels. The
largest fan-out of a framer control flop is now 130 (each ring group's
load), where one decode drove the whole ring.

In slot timing the accept from the monitor and the slot boundary compare
drove about a hundred counter flops each. The counters now take both from
registers with one copy per group (slot cycle and numbers, seconds, window
flags and ticks). The realigned counters load the time since pps_high plus
two from a register of the accept's cycle, so they are the same as before
from the cycle after the load on. The lock and the window flags still act on
the accept at once. The tick word's load has its own copy of tick_valid, and
events are decided in the cycle of their cause and loaded a cycle later.

In the reference monitor the tolerance compare now tests the upper 40 bits
of each difference in the check cycle, which was idle, and the tolerance
step counter's end is a flag written with the count.

In the sequencer the table copy's enable reached the 1,024 flops of the
fallback weights, which sit near both framers. It is now registered with a
kept copy for each link's half of each beam, and the weights change a cycle
after the copy decision, in which no command is issued. The flywheel's end
and the last slot of a second are flags taken a cycle ahead. The take
decision of a finished slot, five LUTs from the command crossings' ready,
was left as it was.

## Cycles

| Signal | Change |
|---|---|
| link words | none: every span of the framer smoke capture from a command, case or reset onwards is the same word for word as before, in Verilator and in Icarus |
| buffer_done | two sclk cycles later (one for the state machine, one for the merge of its two sources) |
| fallback weights | the framer copies them a cycle after the take instead of at it, and the sequencer's copy of the table changes a cycle after its decision |
| slot boundaries, ticks, lock drop on a fault | none |
| slot timing events to the monitor | one tim_clk cycle later, so a recovery locks 8 ns later (0.56 to 0.57 us after pps_high in the smoke test) and the fault counts come 8 ns later |

## Checks run

The framer smoke test passed (15 passed) with its capture compared span by
span against the capture of 4c90748 (47 spans, 56,246 words, none differ,
and a planted word in a copy was found), in Verilator and in Icarus, and its
--bad mode passed (8 passed). Planted fault 9 (and_to_or on the line that
cancels a held slot frame) then survived, because the framer's buffer_done
had moved off that line and no case held a slot frame behind another frame.
A case with a slot command taken in a fallback frame's payload now covers
it: the smoke test passes 16, --bad 9, and faults 8 to 13 of
tests/mutants/table.csv are caught.

The timing smoke test passed (20 passed) with the same log as before except
the recovery times above and the tim_clk loss flags, which ranged over 0.97
to 1.03 us in the two runs, and its --bad mode passed. Its locked group gives
the same log in Icarus.

On the final files (3c5d1f7): make lint clean, make smoke with every test
passed (framer 16, timing 20, the others as before), the short top-level run
430 passed, 0 failed, and make synth, floorplan-check (4 passed) and pack
passed. Synthesis gives 38,754 LUT4 and 43,125 flip-flops (39,616 and 42,928
on eb01194), 182 DP16KD, 96 MULT18X18D. Outside CI, the settings run, with
non-zero fallback beams on both links, passed 644, 0 failed, as before, and
the resets run gave 1,934 passed and 6 failed, the counts and failures of
known issue 3 in the README (a sel or dp reset alone in the lanes). The reference run passed 2,331, 0
failed, on 97cef98, on 3c5d1f7 and on 15e4c81 (the sequencer's table copy)
with the same figures. The sequencer's flywheel flags (d076973) came after
that: the short run passed 430 and the timing smoke test gave the same log,
and the reference run was not repeated on them. Synthesis of d076973 gives
38,722 LUT4 and 43,135 flip-flops, and floorplan-check and pack pass. Its marks of the PPS faults
are the same as in doc/verification.rst to the nanosecond (0.206 to
0.614 us); the marks of the tim_clk stops moved within the toggle check's
period (1.156, 1.198 and 1.172 us, against 1.172, 1.150 and 1.180 us).

| Fault | Mark, link 0 | Mark, link 1 | Recovery pulse after the fault |
|---|---|---|---|
| clock stop in mid-frame | 1.156 us | 1.157 us | 394.1 us |
| clock stop between frames | 1.198 us | 1.199 us | 845.1 us |
| missing PPS | 0.243 us | 0.244 us | 700.0 us |
| early PPS | 0.206 us | 0.207 us | 708.0 us |
| late PPS | 0.240 us | 0.242 us | 700.0 us |
| one-cycle glitch | 0.210 us | 0.211 us | 624.0 us |
| wrong seconds word | 0.613 us | 0.614 us | 700.0 us |
| glitch during recovery | 1.172 us | 1.173 us | 699.8 us |

## Routed image, seed 3

`make pnr SEED=3` on cc83180 (the RTL of 3c5d1f7), against seed 3 of d09841b
in runs/2026-12-23-pnr-seeds.md:

| Clock | d09841b | cc83180 | Target |
|---|---|---|---|
| sclk_left | 88.58 | 112.74 | 125 |
| sclk_right | 97.87 | 128.92 met | 125 |
| tim_clk | 106.52 | 120.60 | 125 |
| tx_clk | 76.63 | 75.67 | 125 |
| dp_clk | 82.07 | 66.21 | 93.75 |
| sel_clk | 81.71 met | 86.71 met | 75 |
| rgmii_rxc | 130.92 met | 135.24 met | 125 |

It routed with no hold violation, the crossing check passed its 786 nets
and 60,613 LUT places were used (61,519). The framers' logic no longer
limits the link clocks. Both are now limited by their domain reset: the last
flop of each link's reset synchronizer in clock_reset sits in the middle of
the die and its net reaches every framer flop at the edge, 8.05 ns of
routing to (4,17) on the left and 6.94 ns to (120,2) on the right.

```
Info:   clk-to-q  0.46  0.46 Source clocks.sclk_left_reset_TRELLIS_FF_Q.Q
Info:    routing  8.05  8.51 Net sclk_left_reset (70,28) -> (4,17)
Info:      setup  0.36  8.87 Source gen_link[0].framer.gen_fold[17].part_LUT4_Z_2_A_TRELLIS_FF_Q.LSR
```

The tim_clk path ran from word_checked through the candidate decision into
the enable of candidate_pending, with a LUT of it placed 42 rows away
because the same decision loaded the 64 flops of the candidate word.
Commit 6bd5386 loads the candidate word a cycle later from the registered
event decision; it was not routed.

dp_clk is limited inside a lane's solver (15.10 ns). The worst tx_clk path
ran from the sequencer's slot tick through the table copy's enable into a
fallback weight flop (13.22 ns), which commit 15e4c81 registers; that commit
was not routed either.

Not run here: the other three seeds, and make unit, whose testbenches
contain none of these files.
