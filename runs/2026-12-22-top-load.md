# Top-level run with a noise load and unbalanced slots, 2026-12-22

Until now no top-level run had a nonzero noise register, so no regularized
solve (4,858 to 4,903 dp_clk cycles at K = 8 against 3,985) had run in the
image, and no run had the unequal carriers that the review of the shared
selector asks for. We added `tests/top/run.sh load`, which plays 16
consecutive slots at the real 1 ms slot with NOISE0 = 2,048 and
NOISE1 = 3,072 (doc/verification.rst, "Noise load and unbalanced slots").

Files of commit 211bfe6, Verilator 5.046, one simulation thread:

    tests/top/run.sh load
    tests/top/run.sh short

The flipped run used the binary that `run.sh load` had built, with the same
arguments as the script and `+bad`:

    build/top/load/obj/tb_top +scenario=load +case=$PWD/build/top/load/cases/top/load +timeout_us=120000 +bad

## Results

| Run | Result | Simulated | Wall time |
|---|---|---|---|
| `run.sh load` | 1,433 passed, 0 failed | 47 ms | 11.4 min build, 684 s simulation |
| flipped load run | 1,432 passed, 2 failed | 47 ms | 684 s simulation |
| `run.sh short` | 356 passed, 0 failed | 1.5 ms | 1 min build, 95 s simulation |

Every decisions frame and every weight word of the 16 slots on both links
matched the model. The counters showed 16 slots decided, 16 slot frames,
no late, refused or out-of-order request, no weights dropped, and the one
bad FCS that the bench sends on purpose. NOISE0 and NOISE1 read back 2,048
and 3,072 after the traffic. The flipped run failed on exactly the two
planted words:

    FAIL decisions of slot 19 differ at byte 24 of 1200 (00, expected 01)
    FAIL link 1 slot 12: flags 0 length 7168, 1 of 7168 words differ, first at 100 (fd16, expected fd17)

The short run passed as before, so the count-zero requests and the bench
changes leave the CI run alone. `make lint docs-check` was clean, and the
model tests passed (51), among them the check that the committed cases
still match the generator.

## Latency and rate

Latency runs from the last request byte to the last weight word on the
later link. The model's figures come from model/schedule.py under a load
with one selector per pair of lanes, for the pair of this slot and the one
before it. "At 1 ms" starts the second slot's requests one slot after the
first's, as the bench does, and "right behind" starts them as soon as the
first's end (the specification's worst-case rule). `model/cases.py --load`
prints both columns.

| Slot | Candidates | Behind | Latency (us) | Interval (us) | Accepted after (us) | Model at 1 ms (us) | Model right behind (us) |
|---|---|---|---|---|---|---|---|
| 10 | 48 + 48 | | 937.5 | | 27.8 | 920.9 | |
| 11 | 48 + 48 | 48 + 48 | 912.4 | 974.9 | 5.9 | 920.9 | 1,263.2 |
| 12 | 48 + 0 | 48 + 48 | 884.7 | 791.5 | 5.4 | 886.8 | 1,409.6 |
| 13 | 48 + 48 | 48 + 0 | 913.8 | 1,208.9 | 5.9 | 920.9 | 1,229.1 |
| 14 | 0 + 48 | 48 + 48 | 880.0 | 786.4 | 5.9 | 886.8 | 1,414.1 |
| 15 | 48 + 48 | 0 + 48 | 913.7 | 1,213.6 | 5.9 | 920.9 | 1,229.1 |
| 16 | 48 + 8 | 48 + 48 | 880.1 | 816.4 | 4.1 | 886.8 | 1,379.5 |
| 17 | 8 + 48 | 48 + 8 | 887.5 | 1,007.5 | 5.9 | 886.8 | 1,059.9 |
| 18 | 48 + 48 | 8 + 48 | 916.4 | 1,178.8 | 5.9 | 920.9 | 1,229.1 |
| 19 | 0 + 0 | 48 + 48 | 333.5 | 57.5 | 2.0 | 428.2 | 1,067.2 |
| 20 | 48 + 48 | 0 + 0 | 911.9 | 1,938.0 | 5.9 | 920.9 | 920.9 |
| 21 | 48 + 8 | 48 + 48 | 881.4 | 819.6 | 4.1 | 886.8 | 1,379.5 |
| 22 | 48 + 0 | 48 + 8 | 881.4 | 970.0 | 5.4 | 886.8 | 1,409.6 |
| 23 | 48 + 48 | 48 + 0 | 915.1 | 1,213.5 | 5.9 | 920.9 | 1,229.1 |
| 24 | 48 + 48 | 48 + 48 | 911.8 | 996.7 | 5.9 | 920.9 | 1,263.2 |
| 25 | 8 + 48 | 48 + 48 | 892.4 | 830.8 | 5.9 | 886.8 | 1,397.7 |

The worst latency was 937.5 us, for the first slot, which also carries the
codebook copy (about 22 us that the model leaves out). Every other slot
took 880.0 to 916.4 us, and the empty slot 333.5 us, its frame right
behind slot 18's. The first requests of consecutive slots left 999.0 to
1,000.0 us apart and the lanes took every slot 2.0 to 27.8 us after its
last request byte, so at one slot per millisecond a slot never waits for
the one before. The unbalanced pairs cost nothing at this pace. The
model's figures of 1,379.5 to 1,414.1 us need the second slot's requests
right behind the first's, which a 1 ms pace never gives, and no run has
done that yet.

Two figures lie above the model. Slot 25 (8 + 48 behind 48 + 48) took
892.4 us where the model gives 886.8 us, and slot 17 (8 + 48 behind
48 + 8) 887.5 us against 886.8 us. The mirrored slots 16 and 21 (48 + 8)
took 880.1 and 881.4 us. The model is meant to be at or above the image,
but it gives a selector to the lower lane when two problems are ready
together, where the shared selector serves the lane not served last. The
specification already notes that the review's own model, which follows
that phase, found up to 1,418.4 us against this model's 1,409.6 us. We did
not trace slot 25 in the waveforms.

The model also gives 1,414.1 us for 0 + 48 right behind a loaded 48 + 48,
above the 1,409.6 us that the specification gives as its worst case,
because the specification's list of cases has 48 + 0 but not 0 + 48. It is
still inside 1,500 us.

## First attempt

The first run, on the same RTL, gave the same words and latencies within
0.03 us, but failed 1 of 1,433 checks: slot 11's first request left
888.0 us after slot 10's. The bench had locked one slot before slot 10's
pace point and spent that slot on its register checks, so slot 10's
requests left 112 us into their slot. The load run now locks two slots
earlier (first_seconds_word of first_slot - 2), and every first request
leaves on a slot boundary.

## Not covered

- Two slots with the second one's requests right behind the first's at a
  noise load (the model's 1,409.6 and 1,414.1 us cases). A DU at the 1 ms
  pace cannot send them, and the bench has no mode for it.
- Noise written during traffic, or changed between two slots in the lanes.
- The solver's cycle count per problem, which the bench does not measure.
  That the loaded path ran follows from the weights, since the model's load
  changes every one of the 378 solved problems.
- The interval between last weight words has no bound of its own and is
  only checked for order and one frame's spacing.
