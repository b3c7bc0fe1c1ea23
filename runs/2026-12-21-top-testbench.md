# Top-level testbench runs, 2026-12-21

The top-level testbench (tests/top/) was brought up against mimo_top as the
image was being written. The final runs used a clean export of commit
6960214 (`git archive`), so that no uncommitted file took part. Tools:
Verilator 5.046, Python 3 for the long case.

## Commands

```
tests/top/run.sh pieces [--bad]
tests/top/run.sh short [--bad]
tests/top/run.sh reference
tests/top/run.sh long
```

## Results on 6960214

| Run | Result | Simulated | Build | Simulation |
|---|---|---|---|---|
| short | 356 passed, 0 failed | 1.5 ms | about 60 s | 105 s |
| short --bad | 355 passed, 1 failed | 1.5 ms | reused | 105 s |
| reference | 2,298 passed, 0 failed | 17.5 ms | 284 s | 258 s |
| long | 1,689 passed, 0 failed | 48.8 ms | 296 s | 760 s |
| pieces | 83 passed, 0 failed | 0.6 ms | about 1 min | about 1 s |
| pieces --bad | 79 passed, 4 failed | 0.6 ms | reused | about 1 s |

From the long run's log, 48 candidates on both carriers:

```
slot   last request (us)   last weight (us)   latency (us)   interval (us)
   10           27978.256          28873.968        895.713               -
   11           28878.256          29750.217        871.961         876.249
   12           29878.254          30750.822        872.568        1000.605
...
   29           46878.260          47753.468        875.208        1003.742
[48841.168 us] worst latency 895.713 us over 20 slots, slot period 1000.000 us
```

## Runs that failed, and what followed

Register frames back to back. In the first runs, against a lane stub kept in
the build folder, the 14 configuration frames went out at line rate and 7 of
them were never answered. A 180-operation frame was answered 27.7 us after
the previous one, while the next arrived every 11.9 us, so the receive ring
filled and dropped frames, as the request rules allow. The bench now waits
for each response, which is what the interface page asks of a DU during
request traffic. The register bridge has since been made faster (2e3d7db),
and the bench was not changed back.

Slots not finished. The first run with the real lanes (4ba4ecf and the lane
files then in the working tree) sent no slot frame and no decisions frame.
A probe in the build folder showed lane_control holding 20 of 28 problem
records and 5,120 of 7,168 weights for slot 10 and 16 records and 4,096
weights for slot 11, with no further writes. The next run, on the working
tree after ad892b9 and aaf49f9, passed every check. We did not find which change made the
difference.

DP16KD. After eb11326 the short run timed out with an empty log (exit code
124 after 600 s). cells_sim.v declares DP16KD as an empty blackbox, it came
first on the command line, and Verilator keeps the first module of a name,
so every ebr_sdp read returned zero. run.sh now lists tests/top/models/
ahead of cells_sim.v, and the short run passed again.

Clock stop in mid-frame. The first reference run stopped tim_clk 10 us after
the slot frame had been delivered whole, because the bench waited for a
finished frame, so nothing was cut. It now watches the receivers' payload
state and stops the clock 10 us into the payload. Both links then showed the
slot frame aborted and the marked fallback 1.16 us after the stop.

Working tree. One short run built from the working tree at about 16:45, with
uncommitted edits of frame_buffer.sv, request_parser.sv and zf_solver.sv,
failed 17 checks: the eleven 180-operation register responses differed at
byte 888, both decisions frames and 1,335 to 3,525 weight words per link and
slot. The same bench passed on the clean export of 6960214.

## Build options for the short run

| C++ optimization | Build | Simulation of the short run |
|---|---|---|
| -Os (Verilator's default) | 311 s | 25 s |
| -O1 | 265 s | 24 s |
| -O0 | 52 s | 109 s |

The C++ compile is dominated by one 4.5 MB file. The short run builds with
-O0, and the long and reference runs keep -Os.

## Behaviour found

A PPS 1,000 cycles late is flagged as missing at its expected time, then
taken as the recovery pulse, since it is well formed and carries the counted
seconds. The slot phase moves by 1,000 cycles, the next on-time pulse falls
outside the window, and the image recovers on the one after. This follows
the specification's recovery rule, which sets no bound on a candidate's
timing. The reference run expects this one later fault.

## Not run

Coverage, the synthesized netlist, four-state simulation, other clock
offsets, resets of domains other than rx and tim, and settings written
during traffic. doc/verification.rst lists these.
