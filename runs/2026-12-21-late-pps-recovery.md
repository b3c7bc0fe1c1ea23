# Late PPS after a missing one, 2026-12-21

In the reference run a PPS 1,000 cycles late was flagged as missing at its
window's end and then taken as the recovery pulse, since it was well formed
and carried the seconds that the sequencer had counted. The slot phase moved
by 1,000 cycles, and the next on-time pulse fell outside the window and
raised a second fault. The recovery rule set no bound on a candidate's time.

## Fix

A PPS is now a recovery candidate only when its pps_high comes at least one
slot after the last fault that dropped the lock, as it already had to after
the end of the tim domain reset. In slot_timing the counter that held back
candidates after a reset also restarts at every fault. It restarts at 1 in
the fault cycle, so a pps_high exactly one slot after the fault is the first
candidate. A missing pulse faults 3 cycles after its expected cycle, so a
pulse less than a slot and 3 cycles late is ignored and the next on-time
pulse recovers in the old phase.

## Runs

Each run used a copy of the repository taken with `git archive` of e9b5483,
with slot_timing.sv, the timing smoke testbench and tb_top.sv of this change
copied over it, in its own build folder. Verilator 5.046, Icarus 13.

| Run | Slot timing | Result |
|---|---|---|
| timing smoke, locked group | before | 11 passed, 2 failed |
| timing smoke, locked group | after | 13 passed, 0 failed |
| timing smoke, locked group, Icarus | after | 13 passed, 0 failed |
| timing smoke, locked group, fault count restarting at 0 | planted | 12 passed, 1 failed |
| timing smoke, outage group | after | 7 passed, 0 failed |
| `run.sh reference` | after | 2,331 passed, 0 failed, 17.5 ms, 292 s |
| `run.sh short` | after | 356 passed, 0 failed, 1.5 ms, 106 s |

The new smoke cases failed before the fix on exactly the behaviour above:

```
FAIL ... missing PPS, then a pulse half a slot late: after the late pulse: 1 PPS faults and 1 candidates, expected 1 and 0
FAIL ... missing PPS, then a pulse half a slot late: phase moved from 9997 to 9497 cycles
FAIL ... missing PPS, then pulses a slot late: pulse SLOT + 2 cycles late: 1 PPS faults and 1 candidates, expected 1 and 0
```

With the counter restarting at 0, one cycle too late, the pulse a slot and 3
cycles late was not offered, and the case at the rule's edge failed.

In the reference run the late PPS now recovers on the on-time pulse 700.0 us
after the fault with no later fault, against 8.0 us and one later fault
before. The counters show 8 reference faults and 9 recovery pulses. The
one-cycle glitch now lands 624.3 us before the next pulse instead of
129.3 us, because the case before it no longer has its extra fault.

## Not run

The reference run was not repeated on the old slot timing with the new
expectation of no later fault. `make long`, `make resets` and `make
settings` were not run again. The real second of 125,000,000 cycles is not
simulated, so the rule is seen only with 1,000-cycle and 12,500-cycle slots.
