# Timing smoke test

The testbench runs slot_timing, ref_monitor and link_sequencer with short
seconds, a PPS source with a seconds word, and two framer stand-ins that take
every command and finish a slot frame 200 cycles later. `run.sh` builds it
twice, once per group, prints a line for every case and ends with
`timing_smoke: N passed, M failed`. `run.sh --bad` feeds every case an input
that its own checks must reject, and passes only when they do.

| Group | Second | Cases |
|---|---|---|
| locked | 10 slots of 1,000 cycles | faults while locked, late pulses after a missing one, short outages, forced fallback |
| outages | 2 slots of 520 cycles | power-on glitch, outages of 4,000 and 6,000 s |
| sweeps | 10 slots of 1,000 cycles | finished slots 3 cycles before to 3 after a slot boundary and after the start and the end of a delayed copy, recovery ticks 1 to 25 cycles after a flywheel boundary |

The outage group uses the shortest slot that slot_timing accepts (more than
twice its 256-cycle accept limit), so that its 28,000 s of outage take about
90 s of simulation. tx_clk runs 100 ppm slow unless a case sets another
error, and sclk shares its edges. The time precision is 1 fs, because at 1 ps
the 100 ppm error on a 4 ns half period rounds away.

Every case checks that both links take every command in the same cycle. Every
recovery candidate is also judged by the testbench from the sequencer's
seconds, rounded to the nearest second, and the flywheel seconds since the
reference went bad, and the monitor's accept or reject must agree. With the
monitor's tolerance step changed from 10,000 to 20,000 s this check failed on
the first long outage, as it must.

## Late pulses after a missing one

A pulse that comes after its window has closed is flagged as missing, and it
may be a candidate only a slot after that fault. Two cases check the rule by
the fault and candidate counts and by the phase of the slot counters at the
source's second boundary.

| Pulse after the missing one | Result in the last run |
|---|---|
| 500 cycles late | one fault, no candidate, recovery on the next on-time pulse, phase unchanged, no fault a second later |
| SLOT + 2 cycles late | one fault, no candidate, recovery on the next on-time pulse |
| SLOT + 3 cycles late | one fault, taken by the seconds rule, phase moved by SLOT + 3 cycles, one outside fault at the next on-time pulse and recovery on the one after in the old phase |

On the slot timing before the rule, the first two cases failed: the pulse
500 cycles late was taken and moved the phase by 500 cycles, the next on-time
pulse raised a second fault, and the pulse SLOT + 2 cycles late was taken.

## Outage cases

A recovery is checked to the end: the word and counted seconds, the rule that
took the pulse, the seconds loaded from the word, the links leaving fallback
at the first realigned slot boundary, and the next finished slot going out as
a slot frame on both links. The table gives the figures of the last run. A
short second is 8.32 us, so a recovery on the pulse after the first one back
takes one second more.

| Case | Outage | First pulse back | Result |
|---|---|---|---|
| power-on glitch one second before the first pulse | none | glitch rejected, first real pulse rejected | locked on the second real pulse by the pair rule, 0.56 us after it |
| PPS stopped, tim_clk running, 100 ppm slow | 6,000 s (5,999 flywheel seconds) | word 11007, counted 11006, tolerance 1 s | accepted, reference good 0.57 us after pps_high |
| endpoint off, 100 ppm fast | 6,000 s (6,001 flywheel seconds) | word 17011, counted 17012, tolerance 1 s | accepted, reference good 0.56 us after pps_high |
| endpoint off, 150 ppm slow | 4,000 s (4,000 flywheel seconds) | word 21015, counted 21014, tolerance 0 s, rejected | pair rule on the next pulse, 8.89 us after the first |
| endpoint returns 1,000 s ahead | 6,000 s | word 28020, counted 27019, rejected | pair rule on the next pulse, 8.88 us after the first |
| endpoint returns with its last word frozen | 6,000 s | word 28024, 6,000 s behind | rejected 5 times, 11 fallback frames, still in fallback |
| word moves, is taken, then freezes | continues the case above | taken by the tolerance rule | one seconds fault, then rejected 4 times, still in fallback |

In every recovery the links left fallback 4.24 to 4.25 us after pps_high, at
the first slot boundary of the realigned counters. The flag came 0.09 us
after a missing pulse and 0.99 to 1.03 us after the endpoint went off, and
the abort reached both links 0.05 to 0.06 us after the flag.

Between the accept and that boundary the sequencer's flywheel, still in its
old phase, passes one more boundary and sends one more fallback frame, tagged
with the flywheel's slot number. The tests count it and let it pass.

## Sweeps against the slot boundary

Both sweeps place an event on a chosen tx_clk cycle against a slot boundary
and read the cycle that it reached back from the sequencer. A try that misses
its cycle is repeated, and a cycle that is not reached within five or six
tries fails its case.

A finished slot whose valid rises 3 cycles before to 3 cycles after the
boundary meets the copy of the fallback table that follows it. Its slot frame
must reach both links and its buffer must come back, with no late drop, and
no command may leave while a copy is owed (table_pending). The next boundary
is predicted from the tick spacing, and a miss is tried again a slot later.
The same slot is then offered 3 cycles before to 3 cycles after the start of
a delayed copy: the bench holds table_settled low from 5 cycles before the
boundary to 40 cycles after it, as the register bridge does while a frame
writes FALLBACK, and the copy starts when it rises. Last, the slot is offered
3 cycles before to 3 cycles after the cycle in which that delayed copy writes
its last word and table_pending falls, 19 cycles after table_settled rises.
The offset is read back from table_pending, and a miss corrects the aim.

After a missing PPS the flywheel runs on from the last tick, and the recovery
tick a second later follows its last boundary by the drift. The bench sets
the oscillator error that gives each offset from 1 to 25 cycles (about 91 ppm
per cycle over the 11 flywheel slots) and corrects it by the offset that it
measured. From the recovery boundary on, half a slot long, the sequencer must
issue no fallback or abort command, because timing.rst sends no frame at that
boundary and the flywheel boundary's own frame was commanded before it.

| Sweep | Bad input | Sequencer of e9cd495 |
|---|---|---|
| finished slot at the boundary | a slot whose target has begun, dropped as late | 7 passed |
| finished slot at a delayed copy | as above | not run, the port came with the change |
| finished slot at the end of a delayed copy | as above | not run, added later |
| recovery tick after a flywheel boundary | force fallback for one cycle after each recovery | 23 passed, offsets 1 and 2 fail with one fallback command each in normal mode |

With the table copied word by word and the owed fallback frame cleared at
recovery, every sweep passes, 40 cases in all. With the cases at the end of a
delayed copy the group has 47 cases, and all pass. Their bad input fails each
of the seven with the slot dropped as late and no slot frame. On that sequencer with
take_slot testing `!copy_running` in place of `!table_pending`, which lets a
slot leave while a copy is owed and in the cycle a copy starts, the slots 1
cycle before and at the boundary and 3 to 1 cycles before the delayed copy
fail, each with one command while the copy was owed.

The offsets 1 and 2 fail because leave_fallback does not clear the fallback
command that the flywheel boundary left owed, and the table copy in between
holds it until normal mode has returned. With take_slot's issue term stripped
of `!table_pending` in a copy of that sequencer, the slot finished 1 cycle
before the boundary is taken in the cycle of the copy and never sent, its
buffer is lost, and every later slot is dropped as late, so the sweep fails
from that case on.

## Not covered

The real second of 125,000,000 cycles and 1,000 slots is not simulated, so
the rounding of the counted seconds is seen at half-second steps only. The
rx_clk monitor, link_phy, status_receiver and clock_reset are not part of
this test. `run.sh` uses Verilator only. Run by hand in Icarus, the locked
group passes, and the outage group was run only as far as its first case,
which passes.
