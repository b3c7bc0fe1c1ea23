# Top-level runs on 1f26edf, 2026-12-25

`make resets`, `make settings`, `make board` and `make reference` ran side
by side in the main checkout at 1f26edf's RTL, the framer that holds
command_ready low from an abort until the first copy's last payload word.
The machine was shared with four place and route seeds, four fallback
seeds, a CI run and three testbench sessions. The `--bad` runs of board
and settings followed on binaries rebuilt at b79a11b, whose RTL differs
only in a comment of link_framer.sv, and so did those of resets and
reference.

| Scenario | Passed | Failed | `--bad` failed | Worst latency |
|---|---|---|---|---|
| resets | 2,506 | 0 | 33 | 412.471 us |
| reset_windows | 1,331 | 0 | 6 | 287.728 us |
| settings | 917 | 0 | 46 | 420.808 us |
| settings_resets | 572 | 0 | 8 | 420.803 us |
| board | 1,670 | 0 | 3 | 214.752 us |
| reference | 2,945 | 0 | 11 | |

Every count and latency equals that of the same run on cc405c5
(runs/2026-12-24-top-regressions-cc405c5.md), and each `--bad` count
equals that of 0168f61 (runs/2026-12-24-top-regressions-0168f61.md). The
reference run's link resets during faults reach the framers in fallback,
and its pair checks passed with the new ready rule. The new pair scenario
(`make top-pair`, 188 passed) is in doc/verification.rst and ran in CI on
ddf63e5. `make long`, `make load` and `make latency` were not run.
