# Top-level runs on the merged main, 0168f61, 2026-12-24

`make resets`, `make settings`, `make board` and `make reference` on 0168f61,
whose RTL is main's, with each bench's `--bad` input. Tools: Verilator 5.046,
GCC 12. The machine ran four place-and-route seeds and another worktree's
top-level runs beside these, at a load of 16 to 19 on its 15 cores, so the
simulation speed was 5.7 to 6.6 us of simulated time per second.

| Run | Earlier result | 0168f61 | Simulated | Simulation |
|---|---|---|---|---|
| resets scenario | 2,506 passed (632ac5d) | 2,506 passed, 0 failed | 15.1 ms | 2,631 s |
| reset_windows scenario | 1,331 passed (632ac5d) | 1,331 passed, 0 failed | 8.5 ms | 1,561 s |
| settings scenario | 917 passed (662a040, 632ac5d) | 917 passed, 0 failed | 6.7 ms | 1,198 s |
| settings_resets scenario | 572 passed (632ac5d) | 572 passed, 0 failed | 4.3 ms | 796 s |
| board scenario | 1,670 passed (662a040) | 1,670 passed, 0 failed | 4.4 ms | 679 s |
| reference scenario | 2,945 passed (632ac5d, resets binary) | 2,945 passed, 0 failed | 21.7 ms | 3,394 s |
| resets, `--bad` | 2,285 passed, 33 failed (3fb6ef6) | 2,281 passed, 33 failed | 17.4 ms | 2,639 s |
| reset_windows, `--bad` | 1,325 passed, 6 failed (632ac5d) | 1,325 passed, 6 failed | 8.5 ms | 1,322 s |
| settings, `--bad` | 870 passed, 47 failed (855d3a4) | 871 passed, 46 failed | 6.7 ms | 1,045 s |
| settings_resets, `--bad` | 565 passed, 8 failed (632ac5d) | 565 passed, 8 failed | 6.2 ms | 970 s |
| board, `--bad` | 3 failed (2026-12-22) | 1,667 passed, 3 failed | 4.4 ms | 675 s |
| reference, `--bad` | 2,934 passed, 11 failed (632ac5d) | 2,934 passed, 11 failed | 21.7 ms | 3,416 s |

Every normal run passed with the count of its last run, and every bad input
failed. The worst latencies, against the 1,500 us bound, were 412.471 us
(resets, 13 slots), 287.728 us (reset_windows, 9 slots), 420.808 us
(settings, 9 slots), 420.803 us (settings_resets, 10 slots) and 214.752 us
(board, 10 slots). The reference scenario prints no latency. Its ten faults
were marked on both links 0.222 to 1.205 us after they began (bound 10 us),
and the link left alone was marked again 0.227 and 0.240 us after the other
link's lock dropped.

```
tb_top resets: 2506 passed, 0 failed
tb_top reset_windows: 1331 passed, 0 failed
tb_top settings: 917 passed, 0 failed
tb_top settings_resets: 572 passed, 0 failed
tb_top board: 1670 passed, 0 failed
tb_top reference: 2945 passed, 0 failed
[17809.976 us] link 1 reset alone in a fault: link 0 marked again 0.227 us after the lock dropped
[19880.304 us] link 0 reset in a fallback frame: link 1 marked again 0.240 us after the lock dropped
tb_top resets: 2281 passed, 33 failed
tb_top reset_windows: 1325 passed, 6 failed
tb_top settings: 871 passed, 46 failed
tb_top settings_resets: 565 passed, 8 failed
tb_top board: 1667 passed, 3 failed
tb_top reference: 2934 passed, 11 failed
```

## The reference build

`make reference` built with Verilator's default OPT_FAST of -Os, the other
runs of the shortened cell with -O0. Both builds give byte for byte the same
C++, because 20,000 is already Verilator's default output split. The
largest file (22 MB of about 40 MB) is almost all one coroutine of 241,690
lines, the bench's main initial process, with every task inlined at each
call (check 890 times, note 558, send 367, wait_response 241). GCC at -O0
compiles that file in 3 min 50 s. At -Os, compiled on its own, it was still
running after 75 minutes and was stopped there.

`make reference` now runs its scenario from the resets run's binary. Both
runs take their options from one list in tests/top/run.sh and build into
build/top/resets under a lock, and Verilator skips a build whose sources and
options are unchanged. The scenario and its checks are the same. Its
wall-time limit went from 3,600 to 7,200 s, because the -O0 binary took
3,098 s on 632ac5d and 3,394 s here.

| Build | Before | After |
|---|---|---|
| `make reference` | -Os, not finished after 50 to 68 min (6619df0, 632ac5d), the coroutine file alone not finished after 75 min (0168f61) | 0.03 s after `make resets` (nothing to rebuild), 6.2 min on its own |
| `make resets` | | 6.2 min (2.1 min Verilator, 4.1 min C++) |
| `make settings`, `make board` | | 6.3 and 5.5 min |

The board run's binary is byte for byte the resets run's, as the options
are the same. The short and settings runs could share it in the same way.

## What went wrong in the runs

The first `make resets` and `make settings` exited with code 2 after both
of their scenarios had printed their result lines. tests/top/run.sh was
rewritten in place while they were running, and bash read the rest of the
changed file at the old offset (`unexpected EOF while looking for matching
'"'`). The counts above come from the logs, and the combined line of each
run was lost. The later runs used the new script, whose combined lines
printed (`top_resets: 3606 passed, 39 failed` for the bad input).

The settings scenario's bad input failed 46 checks, one fewer than the 47
recorded on the merged branch 855d3a4. Every plant still fails. The one
that moved is link 1 port 3 of the first fallback beam expected one bit
off, which now fails in three of link 1's fallback frames (19 to 21) and
failed in four before. One fewer fallback frame on link 1 carries the first
beam's table, while the boundary checks of the forced fallback pass in the
normal run. Which frame that was, and which change since 855d3a4 moved it,
was not traced.

The reference scenario's bad input flips word 100 of link 0 in the first
slot's frame, but that frame is the one cut by the clock stop in mid-frame,
and the comparison skips cut frames. The 11 failures are therefore all the
link reset plants (the STATUS read in reset, the reset counts, flags 5
expected on both links, the marks before the reset ended and the frame in
flight), and the flipped word is never compared. The bench was not changed.

## Not run

`make long`, `make load`, `make latency`, `make top-short` and the timing
smoke test were not run on this commit. The long, load and latency runs
still build with -Os, and their bench holds the same coroutine, so their
builds may now take as long as the reference build did.
