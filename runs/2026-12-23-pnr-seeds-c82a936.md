# Full image with the fallback table in LUT RAM, 855d3a4 and c82a936, 2026-12-23

Two `make pnr-seeds` runs after the one on 682f9db
(runs/2026-12-23-pnr-seeds-682f9db.md): 855d3a4 adds the fallback table in
two LUT RAMs with the word-by-word copy, and c82a936 also takes the
sequencer's copy flops off the tx_reset net. Both runs used the plan and
options of flow/pnr.sh (static placer, router2, three threads per seed), and
seeds 5 and 6 of c82a936 ran as extra attempts with the same script.

Synthesis of c82a936: 38,806 LUT4, 43,158 flip-flops (45,099 on 682f9db),
1,034 DPR16X4, 182 DP16KD, 96 MULT18X18D; 60,965 TRELLIS_COMB of 83,640
(72 %).

## Result

No seed routed. Each placed, and router2's overuse fell for a while and then
rose without end; every run was stopped, none by nextpnr itself.

| Commit | Seed | Lowest overuse (iteration) | When stopped |
|---|---|---|---|
| 855d3a4 | 1 | 185 (36) | 8,488 at iteration 85 |
| 855d3a4 | 2 | 16 (102) | 7,480 at iteration 204 |
| 855d3a4 | 3 | 523 (31) | 9,608 at iteration 67 |
| 855d3a4 | 4 | 121 (54) | 8,095 at iteration 112 |
| c82a936 | 1 | 22 (151) | 6,557 at iteration 249 |
| c82a936 | 2 | 190 (37) | 8,754 at iteration 90 |
| c82a936 | 3 | 362 (28) | 10,773 at iteration 73 |
| c82a936 | 4 | 6 (166) | 5,010 at iteration 285 |
| c82a936 | 5 | not yet routing | placement stopped |
| c82a936 | 6 | 7,056 (7) | at iteration 7 |

The table change removed about 1,900 flip-flops and the widest buses under
the RGMII pins, and the wire count of the router's first iterations fell
(1.29 million against 1.33 million at the same point on 682f9db), yet the
share of seeds that route fell from one in four to none in eight. Seeds 2
and 4 came within 16 and 6 overused wires. Eight seeds are too few to say
whether the table change made the image harder to route or the seeds were
unlucky, and no congestion map was written on these runs, so the spot that
the last wires could not leave is not known. The next run should write
router2's heat map (`--router2-heatmap`) on the seeds that come closest.

The picture is the placement of seed 4 of c82a936, written before routing.

![placement of seed 4 of c82a936](2026-12-23-pnr-seeds-c82a936.png)
