# Strict legaliser stalls after the merge of cf2480a, 2026-12-23

cf2480a merged four branches: the tx reset copies (kept copies of tx_reset
per unit, 31 in all), the framer's bank registers, the solver and rebuild
retiming, and the sequencer's abort at a link reset during fallback.
`make pnr-seeds` on seeds 1 to 6 reached "Strict legalising 61024 cells"
at 17:55 to 17:57 and printed nothing more. Seeds 1, 3, 5 and 6 were
stopped after 16 minutes there, seeds 2 and 4 after 44. On 662a040's
netlist the legaliser takes well under the placer's other steps.

Variants of the netlist were then placed with flow/pnr.sh's options, each
from its own worktree, to find which change stalls it:

| Netlist | Seeds | Strict legaliser |
|---|---|---|
| cf2480a | 1 to 6 | not finished after 16 to 44 minutes, stopped |
| cf2480a with one reset copy per unit (15 copies) | 2, 4 | not finished after 9 and 11 minutes, stopped (too early to tell) |
| cf2480a with the framer of 9c2ebba | 2, 4 | not finished after 11 minutes, stopped (too early to tell) |
| cf2480a with the lanes of 9c2ebba | 2, 4 | not finished after 11 minutes, stopped (too early to tell) |
| cf2480a without the tx reset copies' RTL | 2, 4 | finished in 8 to 10 minutes, HPWL moved by 154,000; routing diverged |
| the same | 1, 3 | not finished after 33 minutes, stopped |
| cf2480a without the copies and with the framer of 9c2ebba (c683033) | 1 to 4 | finished within about 5 minutes, HPWL moved by 83,000 to 100,000 |
| c683033 with the tx reset copies put back | 2, 4 | not finished after 14 minutes, stopped |

Each change alone is enough to stall it: the framer's bank registers with
the copies gone (two seeds of four), the copies with the old framer (two
of two). Without both, all four seeds pass within about five minutes, as
before the merge. Both add flip-flops whose set or reset net differs from
their neighbours'. The framer's 896 bank registers have none, and the
copies give the band 69 set or reset nets instead of 45. In nextpnr-ecp5
every flip-flop of a slice tile must share one clock and one set or reset
net (the HeAP placer's failure on the Ethernet port showed the same rule,
doc/design_review.rst, findings from the routed image, row 3). In the
band, which holds five clocks' logic at half its flip-flop sites, each
new net needs tiles of its own. The legaliser only grows its search square
by one tile per ten tries, and it then looks for such tiles for as long as
it runs. This is the explanation that fits the table. It was not
confirmed inside the legaliser.

Both changes were taken out of main (the copies in fad4c88, the framer in
c683033), and c683033 was routed on four seeds
(runs/2026-12-23-pnr-seeds-c683033.md). The copies are still what tx_clk
needs. They must come back in a form that adds few set or reset nets to
the band, for example one copy per unit placed with its unit, or
synchronous clears through the D input where a unit's flops are few, with
a check of the band's set or reset nets before placement. No picture was
written for the stalled runs, since the placer never reached its
pre-route hook.
