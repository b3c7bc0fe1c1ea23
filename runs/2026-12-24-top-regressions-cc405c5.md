# Top-level runs on cc405c5 and ecb60b1, 2026-12-24

`make resets`, `make settings`, `make board` and `make reference` ran side
by side in the main checkout at cc405c5's RTL: the framer's and the
staging codebook's write registers without reset, the growth floor in the
matrix store's offer, and a status receiver that went back to its 20-bit
quiet wait after a low stop bit. The machine was shared with four place
and route seeds, four fallback seeds and a CI run.

| Scenario | Passed | Failed | Worst latency |
|---|---|---|---|
| resets | 2,506 | 0 | 412.471 us |
| reset_windows | 1,331 | 0 | 287.728 us |
| settings | 917 | 0 | 420.808 us |
| settings_resets | 572 | 0 | 420.803 us |
| board | 1,670 | 0 | 214.752 us |
| reference | 2,945 | 0 | |

Every count equals that of the same run on 73274da
(runs/2026-12-24-top-regressions-73274da.md). The settings run's refused
staging writes and its codebook commit passed with the staging enable's
new flop.

The short run then failed in CI on 624f3c8 (cc405c5's RTL) with 426
passed, 4 failed. Its device models send a good word three bit times
after a word with a low stop bit, and the quiet wait dropped it, so 0x001E
and 0x001F showed the earlier word and the decisions frames' status byte
differed in two slots:

```
FAIL link 0 status register 0101c35a, expected 02015a01
FAIL decisions of slot 10 differ at byte 15 of 1200 (61, expected 71)
```

ecb60b1 puts back the wait for a high line, which takes that word. On
ecb60b1 `make board` passed 1,670 with none failed, and the short run
passed 430 in CI. resets, settings and reference were not rerun on ecb60b1;
its RTL differs from cc405c5's only in the status receiver after a low
stop bit. The `--bad` variants were not rerun, and neither were `make
long`, `make load` and `make latency`.
