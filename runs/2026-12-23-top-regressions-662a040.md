# Top-level runs after the lane and tx_clk retiming, 2026-12-23

`make board`, `make settings` and `make reference` on main at 662a040 (the
lane's dp_clk retiming and the tx_clk retiming merged), run side by side
with the place-and-route seeds of the same commit. The timing smoke test
ran on its own first.

| Run | Before the retiming | 662a040 |
|---|---|---|
| timing smoke | 60 passed | 60 passed, 0 failed |
| `make board` | 1,661 passed (733ddfb) | 1,670 passed, 0 failed |
| `make settings` | 917 passed (c82a936) | 917 passed, 0 failed |
| `make reference` | 2,235 passed (f2-merge), 2,331 (15e4c81) | 2,233 passed, 0 failed |

```
tb_top board: 1670 passed, 0 failed
tb_top settings: 917 passed, 0 failed
tb_top reference: 2233 passed, 0 failed
[17528.976 us] worst link skew 1.2 ns
missing PPS: flagged after 0.08 us, abort on both links after 0.30 us
```

The board run's nine extra checks are repeats of per-frame checks; which
frames added them was not traced. The reference count fell by two; one
status poll fewer would account for it, which was not confirmed. The
reference build took about 45 minutes under the load of the other runs.
`make resets`, `make long`, `make load` and `make latency` were not run on
this commit (long and latency ran on the lane branch, 338f9cf and
91a35aa).
