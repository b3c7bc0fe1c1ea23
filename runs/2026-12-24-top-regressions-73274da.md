# Top-level runs on 73274da, 2026-12-24

`make resets`, `make settings`, `make board` and `make reference` ran side
by side in a worktree at 73274da, whose RTL is that of every later commit
(tx_reset through the DCCA, the framer's per-byte bank selects, the
parser's source register, the tx logic fixes and the MDIO reset_hold flop).
The DCCA's simulation model gates CLKI by CE. The machine was shared with
four place and route seeds and a CI run.

| Scenario | Passed | Failed | Worst latency |
|---|---|---|---|
| resets | 2,506 | 0 | |
| reset_windows | 1,331 | 0 | 287.728 us |
| settings | 917 | 0 | |
| settings_resets | 572 | 0 | 420.803 us |
| board | 1,670 | 0 | 214.752 us |
| reference | 2,945 | 0 | |

Every count equals that of the same run on 0168f61
(runs/2026-12-24-top-regressions-0168f61.md). The `--bad` variants were not
rerun on this commit, and neither were `make long`, `make load` and `make
latency`. The short run passed 430 in CI on 090d827.
