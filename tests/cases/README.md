# Test cases

Every file here is written by `python3 model/cases.py` from the fixed-point
model and must not be edited by hand, except `mdio_smoke/` and
`control_sets/`, which are typed in (see their own sections). A test in `tests/model` regenerates the
files and fails when the committed copies differ. Larger sets go to `build/`:
`python3 model/cases.py --output build/model/cases --long 20` adds a 20-slot
full-load case, `--load` a 16-slot case with a noise load and unequal
candidate counts on the two carriers, and `--latency` the two cases of the
latency run, with a `latency.txt` of the model's figure for each slot
(doc/verification.rst).

All files are text. The first line is a `//` comment, which `$readmemh`
skips and a `$fscanf` loop must read past with `$fgets`. Every other line is
one record of whitespace-separated hex fields without a `0x` prefix. A
signed field is written in two's complement at its own width, so the
testbench must read it into a variable of exactly that width (for example
`logic signed [16:0]` for a 17-bit field written as five digits). The tables
give each field's width in bits and whether it is signed (s) or unsigned (u).

## Unit vectors (`unit/`)

The unit files share one numbered list of problems (`problems.txt`, number
and description). A problem's inputs to one unit are the outputs of the unit
before it in the same problem, so for example the correlation engine of
problem 3 takes the channels that `rebuild.txt` lists for problem 3.

| Problem | Content |
|---|---|
| 0 to 2 | lightly loaded carriers (4 or 5 candidates), one with a zero priority, one with unused beam slots |
| 3, 4 | full load, 48 candidates |
| 5 | problem 3 with noise register N = 4096 (regularized solver) |
| 6 | full load with growth floor 0xC000, growth stops on the floor at K = 7 |
| 7 | full load with every priority zero, K = 0 |

`codebook.mem` holds the 2,048 codebook words in register order (beam b,
port q at line 16 b + q), I in [31:16] and Q in [15:0], for `$readmemh`.
Every problem uses this codebook. The growth floor is 0x0400 except in
problem 6.

### rsqrt.txt

One line per input: x (40 u), y1 (18 u), a (8 s).

### rebuild.txt

One line per valid candidate, in compact order:

| Field | Count | Width |
|---|---|---|
| problem | 1 | 8 u |
| candidate index | 1 | 8 u |
| beam index bytes 0 to 3 | 4 | 8 u |
| coefficient m = 0 to 7, I then Q | 16 | 16 s |
| exponent s | 1 | 8 u |
| stored channel, port n = 0 to 31, I then Q | 64 | 17 s |

The compact index is the line's position within its problem.

### correlation.txt

One line per stored entry, compact i <= j in row order: problem (8 u), i
(8 u), j (8 u), R I (18 s), R Q (18 s).

### Selector files

| File | One line per | Fields |
|---|---|---|
| `selector_problems.txt` | problem | problem, n (8 u), floor F (16 u), K (8 u), stop (8 u) |
| `selector_candidates.txt` | compact candidate | problem, compact index, candidate index (8 u), priority (16 u), exponent (8 u) |
| `selector_iterations.txt` | iteration | problem, k, winner's compact index (8 u, 0xFF when none), y1 (18 u), a (8 s) |
| `selector_trace.txt` | iteration and compact candidate | problem, k, i, e_i before the iteration (28 u), score key (40 u), r_i[k] I and Q after it (18 s each) |
| `selector_members.txt` | member | problem, k, compact index, candidate index, exponent |
| `selector_gram.txt` | member pair | problem, k, l, G[k][l] I and Q (18 s), all K x K entries |

The stop code is 0 for eight members, 1 when no candidate was eligible and 2
when the growth floor stopped it. An iteration that stops the growth is
listed with its winner (0xFF if none was eligible) and y1 = a = 0. The score
key is 0 for a candidate that is not eligible. r_i[k] is 0 for members and
in an iteration that stops the growth.

### Solver files

Inputs are `solver_problems.txt` (K and N), `selector_gram.txt` (G) and
`solver_channels.txt` (the members' stored channels). The other values are
the intermediate and final values named in the solver arithmetic.

| File | One line per | Fields |
|---|---|---|
| `solver_problems.txt` | problem | problem, K (8 u), N (32 u), alpha (8 s) |
| `solver_channels.txt` | member | problem, k, channel at ports 0 to 31, I then Q (17 s) |
| `solver_members.txt` | member | problem, k, s (8 u), load (20 u), P (20 u), y (18 u), a (8 s), T[k][k] (20 u), d (40 s), u (18 u), b (8 s), c (40 u), v (18 u), e (8 s), beta (8 s), gamma (8 s), gain word (32 u) |
| `solver_matrices.txt` | matrix entry | problem, matrix code, i, j, I and Q (18 s) |
| `solver_weights.txt` | port | problem, n, then layers 0 to 7, I then Q (16 s) |

Matrix codes: 1 for T (i > j), 2 for L (i > j), 3 for M (i >= j), 4 for U
(i >= j), 5 for B after the regularized step (every i, j) and 6 for C (every
i, j). Only entries of members are listed. Weights of unused layers are zero.

## Top-level cases (`top/`)

`short` has two slots with 5 candidates on carrier 0 (indices 0 to 2, 6 and
7, index 1 with priority zero) and 4 on carrier 1. It is meant for CI.
`full` has three slots with 48 candidates on each carrier.

`settings` has eleven slots at targets 10, 13, up to 40: the first slot of
`short`, then its second nine times with its first at 31 and 37, and at 40 a
slot of 12 candidates on each carrier (drop seed 900) in which every problem
grows eight members. It changes the settings during the traffic:

1. The frames of a second codebook go between the request frames of slot
   13. In that codebook every beam 4k + 2 takes the vector of beam 4k + 3,
   which is 512 staging words in frames of 180, 180 and 152 operations.
2. A commit follows slot 13's last request, and then a frame with a staging
   write (beam 2, port 0) and a read of CODEBOOK_COMMIT. The write is
   refused with status 1 and the read returns 1, because the commit is
   still pending.
3. Slot 16 and every later slot use the new codebook, and slot 13 the old
   one.
4. The copy frame goes to the image while the lanes copy the codebook for
   slot 16. It holds a staging write (beam 6, port 0), refused, a read of
   CODEBOOK_COMMIT (1), a GROWTH_FLOOR write of 0xC000 and its read. Slot
   19 uses the new floor, which stops the growth in 16 of its 28 problems.
5. GROWTH_FLOOR goes back to 0x0400 after slot 19, so slot 22 uses it.
6. NOISE0 = 2,048 and NOISE1 = 3,072 are written after slot 22 has been
   accepted, so slot 22 is solved without a load and slot 25 with it.
7. The noise frame goes between slot 28's carrier 0 and carrier 1 requests.
   It writes NOISE0 = 0x7FFFFFFF, NOISE1 = 1,024 and NOISE0 = 4,096 and
   reads both, so slot 28 uses 4,096 and 1,024.
8. Slots 31, 34 and 37 carry the same results as without a forced fallback.
   The testbench decides which of them are sent.
9. Both noise registers return to 0 after slot 37, so slot 40 is solved
   without a load.
10. A last frame writes the same staging word again and reads
    CODEBOOK_COMMIT, now taken with status 0 and read as 0.

The lanes take the settings when they accept a slot, so the testbench must
send a register frame that follows a slot's last request only after the
lanes have accepted that slot, except the copy frame. `model/cases.py`
checks that the new codebook changes slot 16 against slot 13, that the new
floor changes a group of slot 19 against slot 16, that each noise write
changes the weights of both links against the slot before, that swapping
NOISE0 and NOISE1 changes carrier 0's weights, and that every problem of
slot 40 has eight members.

`resets` has 64 slots of the short cell at targets 10, 13, up to 199,
the two slots of `short` in turn, with the settings of `short`. The
testbench resets one domain at a time during these slots, and a slot whose
time passes during a recovery is not sent. `board` holds the first ten
slots of `resets` (targets 10 to 37) for the board units' run.

### case.txt

One setting per line as a name and a decimal value: `slots`, `first_slot`
(target slot of the first slot), `floor`, `noise`, `candidates0`,
`candidates1` and `cutoff_lead`. A case whose targets are not consecutive
adds `slot_spacing`, and slot n then targets `first_slot` + n x
`slot_spacing`. `floor` and `noise` are the values of the configuration
frames, `noise` for both NOISE0 and NOISE1 unless a `noise1` line gives
NOISE1. `candidates0` and `candidates1` count the first slot only.
`settings` adds `copy_frame` and `noise_frame` (the index in `du_frames.txt`,
from 0, of the copy frame and of the noise frame of the list above),
`forced_slot` (the target of the slot whose frame the forced fallback cuts)
and `fifo_slot` (the target of the 12-candidate slot).

### Frame files

`du_frames.txt` lists the frames that the DU sends, in the order they must be
sent. `responses.txt` lists the expected register responses in the same
order as their requests, and `decisions.txt` the expected decisions frame of
each slot. Each line is one complete Ethernet frame without preamble, with
its FCS:

| Field | Width |
|---|---|
| message type | 8 |
| target slot | 16 |
| frame length in bytes, FCS included | 16 |
| bytes of the frame, destination address first | 8 each |

The frames go to the image at 02:00:00:00:00:01 from the DU at
02:00:00:00:00:02, and the image answers to 02:00:00:00:00:02. Frames shorter
than 64 bytes are padded with zeros before the FCS. The DU frames are, in
order:

1. twelve register frames that write the codebook into the staging copy (180
   operations each, 68 in the last),
2. one register frame that reads ID and writes GROWTH_FLOOR, NOISE0 and
   NOISE1,
3. one register frame that writes 1 to CODEBOOK_COMMIT,
4. for each slot, the request frames of carrier 0 and then carrier 1, with
   the last-frame flag on each carrier's final frame. A carrier without
   candidates sends one request with count zero and the flag.

In `settings` further register frames follow among the requests, in the
order in which they must be sent, as listed above.

The DU sequence number counts every frame from 0. The register frames carry
target slot 0. The testbench must send slot T's requests while the local
slot number is below T - 2 (the default cut-off lead), and the register
frames before the first request, so that the first slot takes the new
codebook when the lanes accept it.

### Decisions frame

The expected decisions frame has message type 0x81, flags 0x01, carrier 0,
first candidate index 0, count 28 and the target slot, followed by the 28
problem records of the specification. Two of its fields are not fixed by the
specification, so the testbench must not compare them:

- the sequence number (header bytes 2 and 3, frame bytes 16 and 17), which
  the cases write as 0,
- the FCS, which depends on it. The testbench checks the received FCS on its
  own instead.

The record flags byte holds the stop code of the selector in bits 1:0 (0
eight members, 1 no eligible candidate, 2 growth floor) and zeros above.
`decisions_table.txt` repeats each record for reading: target slot, problem,
K, flags, the eight candidate indices and the eight gain words.

### Link files

`link0.txt` and `link1.txt` hold the expected slot frame payload of each
slot, one line per slot: target slot (16), payload length in words (16,
always 0x1C00), then the 7,168 payload words (16 each) in the order of the
specification (problem, layer, link port, I then Q). The testbench compares
the received header's target slot, flags (0) and length, checks the CRC on
its own, and compares every payload word. The frame sequence number is not
compared.

## MDIO smoke (`mdio_smoke/`)

`frames.txt` holds the three management frames of
tests/unit/mdio_master_smoke: a write, a read that the bench's PHY answers
and a read that no PHY answers. Each line gives the kind, the MDIO_COMMAND
value (hex), the 64 line bits as seen at each MDC rise, bit 0 first, with
underscores between the frame fields, and MDIO_DATA (hex) once the frame
has ended. The bits were written by hand from the frame table of the
specification's PHY management.

## Control sets (`control_sets/`)

Two small designs for tests/constraints/test_control_sets.py, which
synthesizes them with `synth_ecp5` and checks them with
flow/check_control_sets.py or reads the tile rule back from nextpnr.
`shift_chain.sv` is a 64-stage flip-flop chain whose stages take their
reset and enable round robin from `RESETS` and `ENABLES` inputs. With one
of each it needs 8 tiles, with 16 resets 16 tiles and with 64 enables 16
tiles. `tile_rule.sv` has ten flip-flops, each of which differs from the
first in one setting (enable, reset net, clock, no reset, synchronous reset,
inverted clock, set instead of reset, no enable, inverted enable).
