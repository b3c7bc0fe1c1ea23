# Link framer smoke test

The testbench drives one link_framer through a sequence of cases and writes
every sclk word after the first reset to `words.txt`, with the case starts,
the taken commands, the changes of command_ready and the reset edges in
`events.txt`. A command is logged at the edge that takes it, with the cycle
in which it was first offered, the fallback beam on the port, and the
framer's state and payload word of the next cycle, in which the framer acts
on the registered command. A cycle is numbered by the word captured at the
edge that ends it, and the state machine's word reaches link_word four
cycles later. `check_frames.py` runs a receiver over the capture as the
device would, hunting for sync, counting the payload, dropping a frame on
0x8000 and checking the CRC with zlib.crc32, and then checks each case in
its own span of words. `run.sh` ends with
`link_framer_smoke: N passed, M failed`. `run.sh --bad` plants one fault per
case in a copy of the capture, a command's take or command_ready, and passes
only when each fault fails its own case and no other.

## Cases

Every abort case starts a slot frame from buffer 0 and offers the abort
command at the falling edge before the framer enters the named state, so that
it is taken at the next edge and acted on in that state. Latencies are in sclk cycles from the edge that takes
the command to the first abort word, to the flags word of the first fallback
frame (the mark) and to the last word of the second fallback frame.

| Case | What the receiver must see | Abort words | Mark | End |
|---|---|---|---|---|
| slot frame, fallback frame and abort in a payload | reset words, five frames as listed in `check_frames.py` | | | |
| abort in SYNC0 to HEAD3 | header whole, two abort words, idle or sync, two fallback frames | 11 to 6 | 18 to 13 | 94 to 89 |
| abort at payload word 0 or 3,584 | words up to and including that one, two abort words, idle or sync, two fallback frames | 6 | 13 | 89 |
| abort at the last payload word | whole payload, the two abort words in place of the CRC, so the frame fails its CRC | 6 | 13 | 89 |
| abort in CRC_HIGH or CRC_LOW | whole frame with a good CRC, no abort word, two fallback frames | none | 12, 11 | 88, 87 |
| abort while idle | no abort word, two fallback frames | none | 11 | 87 |
| framer reset in a payload | idle through the reset, two abort words before the next sync, the next frame whole with sequence 1 | 5 after the reset ends | | |
| extreme weights | a whole slot frame whose 7,168 words equal the buffer, every pairing of -32,767 and +32,767, no 0x8000 | | | |
| slot frame held behind a fallback frame | the slot command taken at fallback payload word 10, the fallback frame whole, then the slot frame whole with the next sequence number | | | |

In these cases every fallback frame must carry the commanded target and
flags (fallback, reference fault and cancel), the 16 fallback weights and a
good CRC, follow the slot frame's sequence number and come back to back with
its twin. No word may appear outside a frame other than idle and the abort
words.

In the reset case a slot command is offered through the whole reset. It is
not taken while command_ready is low and is taken in the first cycle after
ready returns.

An abort taken at the last payload word is not covered by the specification's
rule. The payload is already complete, so the framer puts its abort words
where the CRC belongs. The device drops the frame as a CRC error rather than
as an abort.

## Fallback pairs

In the pair cases an abort taken while idle starts a pair on fallback beam 0
with flags 0x0007. A second command with its own target, flags 0x0005 and
beam 1 is offered at the falling edge before the first copy enters the named
state. command_ready must be low from the second cycle after the abort is
taken through the first copy's last payload word. A command offered in that
time must wait and be taken in the first copy's CRC, and one offered later
must be taken at once. Every frame must be whole with a good CRC, carry the
target, flags and beam of its own command and the next sequence number, and
no abort word may appear.

| Case | Frames after the abort | Idle words between frames |
|---|---|---|
| fallback command in SYNC0 to HEAD3, at payload word 0, 16 or 31, in CRC_HIGH or CRC_LOW | first copy, then the command's frame in place of the second copy | 1 |
| fallback command in the idle word after the first copy | as above | 2 |
| second abort in HEAD1 or at payload word 16 | first copy, then two copies of the second abort's frame | 1 and 1 |

A command acted on in the idle word itself delays the second copy by one
word, because the framer starts no frame in the cycle in which it acts on a
command. The specification states no count for this case, so the test holds
the framer to two.

In the second copy cases a slot frame from buffer 1 is aborted at payload
word 3 and a fallback command on beam 1 is offered in the second copy's HEAD1
or at its payload word 10. It must be taken at once and cut the second copy
as an abort cuts a slot frame, with two abort words. Its own frame must follow
whole, exactly one idle word after the abort words, with the next sequence
number. The first copy and command_ready are checked as above.

## Not covered

command_ready is still high in the first cycle after an abort is taken, and
a fallback command offered in that cycle is taken and replaces the target,
flags and weights of both copies. No case offers one there, because the
handshake crossing cannot offer a new command that soon.

Only link 0 is built. The capture is checked against the receiver model of
this test, not against the top-level link receiver. `run.sh` uses Verilator
only. The whole test also passes when run by hand in Icarus.
