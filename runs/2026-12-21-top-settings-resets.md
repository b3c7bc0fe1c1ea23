# Top-level settings and resets runs, 2026-12-21

Two scenarios were added to the top-level testbench: `run.sh settings`
writes a codebook and a growth floor during traffic, and `run.sh resets`
resets the lanes, both links and slot timing in mid-traffic. Both are
outside CI. Each run below used a copy of the repository taken with
`git archive` of commit 1378aaa, with the bench and the model cases of
daa1cf7 copied over it, in its own build folder. Verilator 5.046.

## Results

| Run | Result | Simulated | Build | Simulation |
|---|---|---|---|---|
| settings | 409 passed, 0 failed | 2.2 ms | 77 s | 134 s |
| settings --bad | 405 passed, 4 failed | 2.2 ms | 83 s | 162 s |
| resets | 596 passed, 0 failed | 4.0 ms | 71 s | 242 s |
| resets --bad | 591 passed, 6 failed | 6.1 ms | about 70 s | 384 s |
| short | 356 passed, 0 failed | 1.5 ms | 65 s | 92 s |
| short --bad | 355 passed, 1 failed | 1.5 ms | 68 s | 92 s |

The flipped settings run expects slot 16 to repeat slot 13 and the refused
staging write to be taken, and fails on exactly those:

```
FAIL response 26 differs at byte 25 of 60 (01, expected 00)
FAIL decisions of slot 16 differ at byte 41 of 1200 (90, expected 92)
FAIL link 0 slot 16: flags 0 length 7168, 3528 of 7168 words differ, first at 0 (0e41, expected 0e42)
FAIL link 1 slot 16: flags 0 length 7168, 3530 of 7168 words differ, first at 0 (f4ed, expected f4ec)
```

The flipped resets run expects slot 13, lost in the lane reset, to be
whole, and both abort words after the link reset between frames:

```
FAIL two abort words on each link after the link reset (aborted 1 1, between 1 1, single 0 0)
FAIL 7 slots decided for 8 expected, 0 decisions dropped
FAIL decisions frame of slot 13
FAIL link 0 carried slot 13 whole 0 times
FAIL link 1 carried slot 13 whole 0 times
FAIL slot 13: no latency, a link frame or the requests are missing
```

From the resets run:

```
lane reset: slot 16 accepted 213.478 us and first link buffer write 225.988 us after it ended
link reset: link 0 cut slot 22 11.179 us into its frame, next frame slot 25 flags 0 length 7168
link reset: link 1 cut slot 22 11.177 us into its frame, next frame slot 25 flags 0 length 7168
tim reset: marked 0.197 and 0.198 us after it, good PPS 260.773 us after it
slot 28 not sent, its time passed during the recovery
slot 31 not sent, its time passed during the recovery
```

Slot 13, in the lanes at the lane reset, got no decisions frame and no slot
frame. Slot 22 was not sent again after the link reset, but it was decided
and the slot frame counter (0x0018) counted it, so the counter reads 7 for
6 slots that reached the links whole.

## Runs that failed, and what followed

Settings, consecutive targets. The first settings case used targets 10 to
13, and the bench sent each register frame that follows a slot 20 us after
that slot's last request. The codebook download stretched slot 11's
requests, and the lanes were still busy with slot 11 when slot 12 closed.
Slot 12 was therefore accepted after the floor write and took the new floor
(decisions differ at byte 24, K = 2 for 4), as the specification's rule says
it must, and slot 13's requests found both candidate buffers held and were
refused (counter 0x0015 at 4). The targets are now three slots apart.

Settings, floor after a fixed gap. With the spaced targets, slot 16 was
accepted 25.7 us after its last byte while the lanes finished slot 13, just
after the 20 us gap had ended. The results matched the model, because the
write had not yet been applied, but the bench's check that the slot was
accepted first failed. The bench now waits until it sees the acceptance
inside the image before it sends such a frame.

Short run on 9197e48. Before this work the short run failed on 9197e48 with
the bench as committed there: 339 passed, 17 failed, every 180-operation
register response differing at byte 888 (00 for 01), both decisions frames
and 1,335 to 3,525 weight words per link and slot. With the receive side
of 8fa45e5 (frame_buffer.sv, mac_rx.sv and request_parser.sv) it passed,
and it also passed with the extended bench on the unchanged RTL. On
1378aaa, whose handshake_cross change (d1ff939) came in between, the bench
as committed there passes (356), and a run that reported every same-address
read and write in the DP16KD model showed none. We did not find the cause. A result that changes with the bench's own processes
points at an ordering race or an unknown value somewhere in the receive
path, which 1378aaa may only hide.

## Not run or not covered

The long and reference runs were not repeated with this bench. The settings
run places no write during the 2,048-cycle codebook copy and no noise
write. No access falls in the first cycle after a lane, link or tim reset,
a tx reset cannot be made alone, and one link alone was not reset.
doc/verification.rst lists these.
