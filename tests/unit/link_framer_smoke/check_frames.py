"""Check the framer smoke test's capture against the link frame format."""
import argparse
import sys
import zlib

SYNC = (0x1ACF, 0xFC1D)
ABORT = 0x8000
IDLE = 0x0000
SLOT_LENGTH = 7168
FALLBACK_FLAGS = 0x0007
CYCLE_NS = 8
# sclk cycles from the state machine's word to link_word
PIPELINE = 4

# state numbers of link_framer's state_t, as the testbench logs them
STATES = ["IDLE", "SYNC0", "SYNC1", "HEAD0", "HEAD1", "HEAD2", "HEAD3", "PAYLOAD", "CRC_HIGH", "CRC_LOW",
          "ABORT0", "ABORT1"]
SLOT, FALLBACK, ABORT_COMMAND = 0, 1, 2


def weight(buffer, address):
    return (((buffer * 20480 + address * 7) & 0x7FFF) << 16) | ((address * 13 + 3 * buffer) & 0x7FFF)


def extreme(address):
    return ((0x8001 if address & 1 else 0x7FFF) << 16) | (0x8001 if address & 2 else 0x7FFF)


def payload_of(value):
    words = []
    for address in range(3584):
        words += [value(address) >> 16, value(address) & 0xFFFF]
    return words


BUFFERS = {0: payload_of(lambda a: weight(0, a)), 1: payload_of(lambda a: weight(1, a))}
EXTREMES = payload_of(extreme)

def fallback_payload(beam):
    words = []
    for port in range(16):
        words += [0x1000 + 256 * beam + port, 0x7000 - 256 * beam - port]
    return words


FALLBACK_PAYLOAD = fallback_payload(0)


def crc(words):
    return zlib.crc32(b"".join(word.to_bytes(2, "big") for word in words))


class Frame:
    def __init__(self, start, header):
        self.start = start
        self.header = header
        self.payload = []
        self.outcome = None
        self.abort_at = None
        self.end = None
        self.sent_crc = None

    @property
    def target(self):
        return self.header[0]

    @property
    def sequence(self):
        return self.header[1]

    @property
    def flags(self):
        return self.header[2]

    @property
    def fallback(self):
        return len(self.header) == 4 and self.header[2] & 1 == 1

    @property
    def good(self):
        return self.outcome == "good"

    def describe(self):
        return (f"frame at word {self.start} (target {self.target:04x}, sequence {self.sequence}, "
                f"flags {self.flags:04x}, {len(self.payload)} payload words, {self.outcome})")


def receive(words):
    """Receiver as the device runs it: hunt for sync, take the header, count
    the payload, drop the frame on an abort word and check the CRC."""
    frames, hunting_aborts, strays = [], [], []
    index = 0
    while index < len(words):
        word = words[index]
        if word == SYNC[0] and tuple(words[index:index + 2]) == SYNC:
            frame = Frame(index, words[index + 2:index + 6])
            position = index + 6
            length = frame.header[3] if len(frame.header) == 4 else 0
            while len(frame.payload) < length and position < len(words):
                if words[position] == ABORT:
                    frame.outcome = "aborted"
                    frame.abort_at = position
                    position += 1
                    break
                frame.payload.append(words[position])
                position += 1
            if frame.outcome is None:
                if position + 2 > len(words) or len(frame.payload) < length:
                    frame.outcome = "cut off"
                    position = len(words)
                else:
                    frame.sent_crc = (words[position] << 16) | words[position + 1]
                    good = frame.sent_crc == crc(frame.header + frame.payload)
                    frame.outcome = "good" if good else "bad CRC"
                    position += 2
            frame.end = position
            frames.append(frame)
            index = position
        elif word == ABORT:
            hunting_aborts.append(index)
            index += 1
        elif word == IDLE:
            index += 1
        else:
            strays.append(index)
            index += 1
    return frames, hunting_aborts, strays


def read_events(path):
    cases, commands, resets, releases = [], [], [], []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "case":
            cases.append((int(fields[1]), " ".join(fields[2:])))
        elif fields[0] == "command":
            index, kind = int(fields[1]), int(fields[2])
            target, flags = int(fields[3], 16), int(fields[4], 16)
            buffer, beam, offered = int(fields[5]), int(fields[6]), int(fields[7])
            state, count = int(fields[8]), int(fields[9])
            commands.append(dict(index=index, kind=kind, target=target, flags=flags, buffer=buffer,
                                 beam=beam, offered=offered, state=STATES[state], count=count))
        elif fields[0] == "reset":
            resets.append(int(fields[1]))
        elif fields[0] == "release":
            releases.append(int(fields[1]))
        elif fields[0] != "ready":
            raise ValueError(f"unknown event line: {line.strip()}")
    return cases, commands, resets, releases


def read_ready(path):
    """command_ready's changes as (cycle, level), the cycle being the index
    of the word captured at the edge that ends it."""
    changes = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "ready":
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                raise ValueError(f"bad ready line: {line.strip()}")
            changes.append((int(fields[1]), int(fields[2])))
    cycles = [cycle for cycle, _ in changes]
    if cycles != sorted(cycles):
        raise ValueError("ready lines out of order")
    return changes


class CaseError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseError(message)


def expect_frame(frame, target, sequence, flags, payload, outcome="good"):
    expect(frame.outcome == outcome, f"{frame.describe()}, expected {outcome}")
    expect(frame.header[:3] == [target, sequence, flags] and frame.header[3] == len(payload),
           f"{frame.describe()}: header {[hex(w) for w in frame.header]}")
    expect(frame.payload == payload[:len(frame.payload)],
           f"{frame.describe()}: payload differs at word "
           f"{next((i for i, (a, b) in enumerate(zip(frame.payload, payload)) if a != b), None)}")


def expect_two_aborts(words, at):
    expect(words[at:at + 2] == [ABORT, ABORT], f"word {at}: {words[at:at + 2]} is not two abort words")
    expect(words[at + 2] in (IDLE, SYNC[0]), f"word {at + 2}: {words[at + 2]:04x} after the abort words")


def expect_fallback_pair(frames, first, command):
    expect(len(frames) >= first + 2, "fewer than two fallback frames")
    for offset in range(2):
        frame = frames[first + offset]
        expect_frame(frame, command["target"], frames[first].sequence + offset, FALLBACK_FLAGS,
                     FALLBACK_PAYLOAD)
        expect(frame.flags & 0x5 == 0x5, f"{frame.describe()}: fallback and cancel flags not both set")
    expect(frames[first + 1].start - frames[first].end <= 1, "fallback frames not back to back")


def check_first(words, frames, window, commands):
    """Reset words, a slot frame, a fallback frame, and a slot frame aborted
    300 cycles into its payload followed by two fallback frames."""
    start, end = window
    first = next(index for index, word in enumerate(words[start:end], start) if word != IDLE)
    expect(words[first:first + 3] == [ABORT, ABORT, IDLE],
           f"reset words {words[first:first + 3]} are not two aborts then idle")
    expected = [
        (0x1234, 1, 0x0000, BUFFERS[0], "good"),
        (0x1235, 2, 0x0005, FALLBACK_PAYLOAD, "good"),
        (0x1236, 3, 0x0000, BUFFERS[1], "aborted"),
        (0x1237, 4, 0x0007, FALLBACK_PAYLOAD, "good"),
        (0x1237, 5, 0x0007, FALLBACK_PAYLOAD, "good"),
    ]
    expect(len(frames) == len(expected), f"{len(frames)} frames, expected {len(expected)}")
    for frame, (target, sequence, flags, payload, outcome) in zip(frames, expected):
        expect_frame(frame, target, sequence, flags, payload, outcome)
    expect_two_aborts(words, frames[2].abort_at)
    return f"{len(frames)} frames"


def check_abort(words, frames, window, commands):
    """A slot frame from buffer 0 and an abort taken in a given state."""
    abort = next(c for c in commands if c["kind"] == ABORT_COMMAND)
    state, count = abort["state"], abort["count"]
    where = state if state != "PAYLOAD" else f"PAYLOAD word {count}"
    start, end = window
    aborts = [index for index in range(start, end) if words[index] == ABORT]

    if state == "IDLE":
        expect(len(frames) == 2, f"{len(frames)} frames, expected two fallback frames")
        expect(not aborts, f"abort words at {aborts} with no frame in progress")
        expect_fallback_pair(frames, 0, abort)
        seen = "no abort words"
    else:
        slot = next(c for c in commands if c["kind"] == SLOT)
        expect(len(frames) == 3, f"{len(frames)} frames, expected the slot frame and two fallback frames")
        frame = frames[0]
        if state in ("CRC_HIGH", "CRC_LOW"):
            # The CRC is let finish, so the frame is whole and no abort word is sent.
            expect_frame(frame, slot["target"], frame.sequence, 0, BUFFERS[0])
            expect(not aborts, f"abort words at {aborts} after a whole frame")
            seen = "frame whole, CRC good, no abort words"
        elif state == "PAYLOAD" and count == SLOT_LENGTH - 1:
            # The payload is complete when the abort is taken, so the abort
            # words go where the CRC belongs and the frame fails its CRC.
            expect(frame.outcome == "bad CRC" and frame.sent_crc == 0x80008000,
                   f"{frame.describe()}, expected the abort words in place of the CRC")
            expect(frame.payload == BUFFERS[0], f"{frame.describe()}: payload differs")
            expect_two_aborts(words, frame.start + 6 + SLOT_LENGTH)
            seen = "abort words in the CRC's place, frame dropped by its CRC"
        else:
            sent = 0 if state != "PAYLOAD" else count + 1
            expect_frame(frame, slot["target"], frame.sequence, 0, BUFFERS[0], "aborted")
            expect(len(frame.payload) == sent,
                   f"{len(frame.payload)} payload words before the abort, expected {sent}")
            expect_two_aborts(words, frame.abort_at)
            expect(aborts == [frame.abort_at, frame.abort_at + 1], f"abort words at {aborts}")
            seen = f"header whole, abort after {sent} payload words"
        expect(frames[1].sequence == frame.sequence + 1, "fallback frame sequence does not follow the slot frame")
        expect_fallback_pair(frames, 1, abort)

    taken = abort["index"]
    mark = frames[-2].start + 4
    latency = [f"mark {mark - taken}", f"end {frames[-1].end - 1 - taken}"]
    if aborts:
        latency.insert(0, f"abort words {aborts[0] - taken}")
    return (f"command taken in {where}: {seen}; sclk cycles from the command to " + ", ".join(latency)
            + f" ({(mark - taken) * CYCLE_NS} ns to the mark)")


def check_reset(words, frames, window, commands, resets, releases):
    """A reset in a slot frame's payload, with the next slot frame offered
    throughout the reset."""
    expect(len(resets) == 1 and len(releases) == 1, "reset not logged")
    reset, release = resets[0], releases[0]
    expect(len(frames) == 2, f"{len(frames)} frames, expected the cut frame and the next slot frame")
    cut, after = frames
    expect(cut.start < reset, "the cut frame did not start before the reset")
    expect(cut.outcome == "aborted" and cut.abort_at > release,
           f"{cut.describe()}, expected an abort after the reset")
    expect(all(word == IDLE for word in words[reset:cut.abort_at]), "words other than idle before the abort words")
    expect_two_aborts(words, cut.abort_at)
    expect(after.start > cut.abort_at, "sync before the abort words")
    taken = [c for c in commands if c["kind"] == SLOT and c["target"] == 0x3001]
    expect(len(taken) == 1 and taken[0]["index"] >= release, "the next slot command taken in reset")
    expect_frame(after, 0x3001, 1, 0, BUFFERS[1])
    return (f"abort words {cut.abort_at - release} sclk cycles after the reset ends, before the next sync; "
            f"command taken in cycle {taken[0]['index'] - release} after it; next frame whole with sequence 1")


def check_extremes(words, frames, window, commands):
    """Weights at +32,767 and -32,767 in every pairing leave unchanged."""
    expect(len(frames) == 1, f"{len(frames)} frames, expected one")
    frame = frames[0]
    expect(ABORT not in frame.payload, "0x8000 in the payload")
    expect_frame(frame, 0x4000, frame.sequence, 0, EXTREMES)
    return f"{len(frame.payload)} payload words equal to the buffer, none is 0x8000"


def check_held(words, frames, window, commands):
    """A slot command taken in a fallback frame's payload, held until the
    fallback frame ends."""
    expect(len(frames) == 2, f"{len(frames)} frames, expected the fallback frame and the held slot frame")
    fallback, held = frames
    expect_frame(fallback, 0x5000, fallback.sequence, 0x0005, FALLBACK_PAYLOAD)
    slot = next(c for c in commands if c["kind"] == SLOT)
    expect(fallback.start < slot["index"] < fallback.end and slot["state"] == "PAYLOAD",
           "the slot command was not taken in the fallback frame's payload")
    expect(held.start >= fallback.end, "the slot frame started inside the fallback frame")
    expect_frame(held, 0x5001, fallback.sequence + 1, 0, BUFFERS[1])
    return (f"slot command taken at fallback payload word {slot['count']}, slot frame whole, "
            f"its sync {held.start - fallback.end + 1} sclk cycles after the fallback frame's last word")


def ready_at(changes, cycle):
    level = 0
    for index, value in changes:
        if index > cycle:
            break
        level = value
    return level


def last_payload_cycle(copy):
    """The cycle in which the state machine is at a whole frame's last
    payload word."""
    return copy.start + 6 + len(copy.payload) - 1 - PIPELINE


def expect_ready_low(changes, abort, copy):
    """command_ready low from the second cycle after the abort is taken
    through the first copy's last payload word, the span in which the
    framer must take no command."""
    first, last = abort["index"] + 2, last_payload_cycle(copy)
    high = [cycle for cycle in range(first, last + 1) if ready_at(changes, cycle)]
    expect(not high, f"command_ready high in {len(high)} of cycles {first} to {last} "
                     f"(abort taken in cycle {abort['index']}), first at {high[:1]}")
    return last - first + 1


def expect_taken_after_copy(command, copy):
    """A command offered before the first copy's CRC waits for it and is
    taken in CRC_HIGH or CRC_LOW. One offered later is taken at once."""
    crc_high = last_payload_cycle(copy) + 1
    offered, taken = command["offered"], command["index"]
    expect(taken >= crc_high, f"command offered in cycle {offered} taken in cycle {taken}, "
                              f"before the first copy's CRC (cycle {crc_high})")
    if offered >= crc_high:
        expect(taken == offered, f"command offered in cycle {offered} after the first copy's last payload "
                                 f"word, taken only in cycle {taken}")
    else:
        expect(taken <= crc_high + 1, f"command offered in cycle {offered} taken in cycle {taken}, "
                                      f"after the first copy's CRC (cycle {crc_high})")
    return taken - crc_high


def expect_idle_between(words, before_end, after, count):
    gap = words[before_end:after.start]
    expect(len(gap) == count and all(word == IDLE for word in gap),
           f"{len(gap)} words {[hex(w) for w in gap[:4]]} before the frame at word {after.start}, "
           f"expected {count} idle")


def expect_fallback_frame(frame, command, sequence, outcome="good"):
    expect_frame(frame, command["target"], sequence, command["flags"], fallback_payload(command["beam"]), outcome)


def check_pair(words, frames, window, commands, changes):
    """An abort while idle and a second command offered in the pair's first
    copy or in the idle word after it."""
    expect(len(commands) == 2 and commands[0]["kind"] == ABORT_COMMAND,
           f"{len(commands)} commands taken, expected the abort and one more")
    abort, second = commands
    expect(abort["beam"] != second["beam"], "both commands on the same beam")

    # A fallback command replaces the second copy. An abort starts a new pair.
    carried = [abort, second] if second["kind"] == FALLBACK else [abort, second, second]
    for offset, (frame, command) in enumerate(zip(frames, carried)):
        expect_fallback_frame(frame, command, frames[0].sequence + offset)
    expect(len(frames) == len(carried), f"{len(frames)} frames, expected {len(carried)}")
    start, end = window
    aborts = [index for index in range(start, end) if words[index] == ABORT]
    expect(not aborts, f"abort words at {aborts[:4]}")

    # The framer acts on a command in the cycle after it takes it and starts
    # no frame in that cycle, so a command acted on in the idle word delays
    # the second copy by one word.
    copy = frames[0]
    wait = expect_taken_after_copy(second, copy)
    acted = second["index"] + 1 + PIPELINE
    gap = 1 if acted < copy.end else 2
    expect_idle_between(words, copy.end, frames[1], gap)
    low = expect_ready_low(changes, abort, copy)
    if second["kind"] == ABORT_COMMAND:
        expect_idle_between(words, frames[1].end, frames[2], 1)
        expect_ready_low(changes, second, frames[1])

    offered = second["offered"] + 1 - (copy.start - PIPELINE)
    return (f"offered for cycle {offered} of the first copy, acted on in its {second['state']}, "
            f"taken {wait + 1} cycle(s) after its last payload word; {len(frames)} whole frames, "
            f"{gap} idle word(s) after the first copy; command_ready low for {low} cycles")


def check_second_copy(words, frames, window, commands, changes):
    """A slot frame from buffer 1 aborted in its payload, then a fallback
    command in the pair's second copy."""
    expect(len(commands) == 3 and [c["kind"] for c in commands] == [SLOT, ABORT_COMMAND, FALLBACK],
           f"commands {[c['kind'] for c in commands]}, expected slot, abort and fallback")
    slot, abort, fallback = commands
    expect(len(frames) == 4, f"{len(frames)} frames, expected the slot frame, two copies and the fallback frame")
    cut_slot, first, second, last = frames
    expect_frame(cut_slot, slot["target"], cut_slot.sequence, 0, BUFFERS[1], "aborted")
    expect_fallback_frame(first, abort, cut_slot.sequence + 1)
    expect_idle_between(words, first.end, second, 1)

    # The second copy is cut like a frame in the abort cases.
    expect_fallback_frame(second, abort, cut_slot.sequence + 2, "aborted")
    sent = 0 if fallback["state"] != "PAYLOAD" else fallback["count"] + 1
    expect(len(second.payload) == sent, f"{len(second.payload)} payload words before the abort, expected {sent}")
    expect_two_aborts(words, second.abort_at)
    expect(fallback["index"] == fallback["offered"], "the fallback command was not taken at once")
    expect_idle_between(words, second.abort_at + 2, last, 1)
    expect_fallback_frame(last, fallback, cut_slot.sequence + 3)
    expect_ready_low(changes, abort, first)
    where = fallback["state"] if fallback["state"] != "PAYLOAD" else f"PAYLOAD word {fallback['count']}"
    return (f"fallback command taken in the second copy's {where}: abort after {sent} payload words, "
            f"its frame whole one idle word after the abort words")


def check(words, events, changes):
    cases, commands, resets, releases = events
    frames, hunting_aborts, strays = receive(words)
    results = []
    bounds = [index for index, _ in cases] + [len(words)]
    for number, (start, name) in enumerate(cases):
        end = bounds[number + 1]
        window = (start, end)
        in_window = [frame for frame in frames if start <= frame.start < end]
        in_commands = [command for command in commands if start <= command["index"] < end]
        try:
            stray = [index for index in strays if start <= index < end]
            expect(not stray, f"words outside a frame at {stray[:5]}")
            if name.startswith("slot frame, fallback frame"):
                detail = check_first(words, in_window, window, in_commands)
            elif name.startswith("abort"):
                detail = check_abort(words, in_window, window, in_commands)
            elif name.startswith("framer reset"):
                detail = check_reset(words, in_window, window, in_commands,
                                     [r for r in resets if start <= r < end],
                                     [r for r in releases if start <= r < end])
            elif name.startswith("extreme"):
                detail = check_extremes(words, in_window, window, in_commands)
            elif name.startswith("slot frame held"):
                detail = check_held(words, in_window, window, in_commands)
            elif "the second copy" in name:
                detail = check_second_copy(words, in_window, window, in_commands, changes)
            elif name.startswith("fallback command") or name.startswith("second abort"):
                detail = check_pair(words, in_window, window, in_commands, changes)
            else:
                raise CaseError("no check for this case")
            results.append((name, True, detail))
        except (CaseError, IndexError, StopIteration) as error:
            results.append((name, False, f"{type(error).__name__}: {error}"))
    return results


def report(results, title):
    for name, good, detail in results:
        print(f"case {name}: {'pass' if good else 'FAIL'}: {detail}")
    passed = sum(1 for _, good, _ in results if good)
    print(f"{title}: {passed} passed, {len(results) - passed} failed")
    return passed == len(results) and passed > 0


def mutations(words, events, changes):
    """Captures with one planted fault each, and the case that must fail.
    Each fault is a change to the words, to a command's take or to
    command_ready."""
    frames, _, _ = receive(words)
    cases, commands = events[0], events[1]

    def frames_of(name):
        start = next(index for index, case in cases if case == name)
        end = next((index for index, _ in cases if index > start), len(words))
        return [frame for frame in frames if start <= frame.start < end]

    def changed(edits):
        copy = list(words)
        for index, value in edits.items():
            copy[index] = value
        return copy

    # A whole frame with new header fields or payload and a good CRC, so
    # that only the check of what the frame carries can catch it.
    def framed(start, header, payload):
        body = header + payload
        value = crc(body)
        words_out = list(SYNC) + body + [value >> 16, value & 0xFFFF]
        return {start + offset: word for offset, word in enumerate(words_out)}

    def rewritten(frame, position=None, value=None, payload=None):
        header = list(frame.header)
        if position is not None:
            header[position] = value
        return framed(frame.start, header, frame.payload if payload is None else payload)

    def moved(frame, shift):
        edits = {index: IDLE for index in range(frame.start, frame.end)}
        edits.update({index + shift: words[index] for index in range(frame.start, frame.end)})
        return edits

    def pair(name):
        return frames_of(name)[:2]

    def taken_at_offer(name):
        start = next(index for index, case in cases if case == name)
        command = next(c for c in commands if c["index"] > start and c["kind"] == FALLBACK)
        copy = [dict(c, index=c["offered"]) if c is command else c for c in commands]
        return (cases, copy) + tuple(events[2:])

    def ready_early(name):
        start = next(index for index, case in cases if case == name)
        rise = next(change for change in changes if change[0] > start and change[1] == 1)
        return [(rise[0] - 1, 1) if change == rise else change for change in changes]

    header = frames_of("abort in HEAD1")[0]
    middle = frames_of("abort at payload word 3584")[0]
    whole = frames_of("abort in CRC_HIGH")[0]
    last = frames_of("abort at the last payload word")[0]
    idle = frames_of("abort while idle")[0]
    cut = frames_of("framer reset in a payload")[0]
    extremes = frames_of("extreme weights")[0]
    held = frames_of("slot frame held behind a fallback frame")[1]
    last_crc = crc(last.header + last.payload)
    first, second = pair("fallback command in the first copy's SYNC0")
    sync1 = pair("fallback command in the first copy's SYNC1")
    head0 = pair("fallback command in the first copy's HEAD0")
    head1 = pair("fallback command in the first copy's HEAD1")
    head2 = pair("fallback command in the first copy's HEAD2")[0]
    head3 = pair("fallback command in the first copy's HEAD3")[1]
    word0 = pair("fallback command at the first copy's payload word 0")[1]
    word16 = pair("fallback command at the first copy's payload word 16")
    last_word = pair("fallback command at the first copy's last payload word")[0]
    idle_word = pair("fallback command in the idle word after the first copy")[1]
    new_pair = frames_of("second abort in the first copy's HEAD1")
    new_pair16 = frames_of("second abort at the first copy's payload word 16")
    second_head = frames_of("fallback command in the second copy's HEAD1")[2]
    second_payload = frames_of("fallback command at the second copy's payload word 10")[3]
    mixed = word16[0].payload[:16] + word16[1].payload[16:17] + word16[0].payload[17:]
    extra = list(word0.header)
    extra[1] += 1
    planted = [
        ("a slot payload word changed", "slot frame, fallback frame and abort in a payload",
         changed({499: 0x0123})),
        ("one abort word after a header", "abort in HEAD1", changed({header.abort_at + 1: IDLE})),
        ("a third abort word", "abort at payload word 3584", changed({middle.abort_at + 2: ABORT})),
        ("a CRC bit flipped", "abort in CRC_HIGH", changed({whole.end - 1: words[whole.end - 1] ^ 1})),
        ("a good CRC in place of the abort words", "abort at the last payload word",
         changed({last.end - 2: last_crc >> 16, last.end - 1: last_crc & 0xFFFF})),
        ("fallback flag cleared", "abort while idle", changed({idle.start + 4: 0x0006})),
        ("abort words after the reset missing", "framer reset in a payload",
         changed({cut.abort_at: IDLE, cut.abort_at + 1: IDLE})),
        ("0x8000 in an extreme payload", "extreme weights", changed({extremes.start + 106: ABORT})),
        ("the held slot frame's sync lost", "slot frame held behind a fallback frame",
         changed({held.start: IDLE, held.start + 1: IDLE})),
        ("the second copy on the abort's beam", "fallback command in the first copy's SYNC0",
         changed(rewritten(second, payload=first.payload))),
        ("the second copy with the abort's target", "fallback command in the first copy's SYNC1",
         changed(rewritten(sync1[1], 0, sync1[0].target))),
        ("the second copy with the abort's flags", "fallback command in the first copy's HEAD0",
         changed(rewritten(head0[1], 2, head0[0].flags))),
        ("the second copy with the first copy's sequence", "fallback command in the first copy's HEAD1",
         changed(rewritten(head1[1], 1, head1[0].sequence))),
        ("the first copy cut after 5 payload words", "fallback command in the first copy's HEAD2",
         changed({head2.start + 11: ABORT, head2.start + 12: ABORT})),
        ("two idle words before the second copy", "fallback command in the first copy's HEAD3",
         changed(moved(head3, 1))),
        ("a third frame", "fallback command at the first copy's payload word 0",
         changed(framed(word0.end + 1, extra, word0.payload))),
        ("the first copy's payload word 16 from the new beam",
         "fallback command at the first copy's payload word 16", changed(rewritten(word16[0], payload=mixed))),
        ("abort words in the first copy's CRC", "fallback command at the first copy's last payload word",
         changed({last_word.end - 2: ABORT, last_word.end - 1: ABORT})),
        ("one idle word after the first copy for a command in the idle word",
         "fallback command in the idle word after the first copy", changed(moved(idle_word, -1))),
        ("the new pair's second copy lost", "second abort in the first copy's HEAD1",
         changed({index: IDLE for index in range(new_pair[2].start, new_pair[2].end)})),
        ("the new pair with the first abort's target", "second abort at the first copy's payload word 16",
         changed(rewritten(new_pair16[1], 0, new_pair16[0].target))),
        ("one abort word in the second copy", "fallback command in the second copy's HEAD1",
         changed({second_head.abort_at + 1: IDLE})),
        ("two idle words after the abort words", "fallback command at the second copy's payload word 10",
         changed(moved(second_payload, 1))),
    ]
    planted = [(description, target, copy, events, changes) for description, target, copy in planted]
    planted += [
        ("the command taken when offered, in the last payload word",
         "fallback command in the first copy's CRC_HIGH", words,
         taken_at_offer("fallback command in the first copy's CRC_HIGH"), changes),
        ("command_ready high in the last payload word", "fallback command in the first copy's CRC_LOW",
         words, events, ready_early("fallback command in the first copy's CRC_LOW")),
    ]
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("words")
    parser.add_argument("events")
    parser.add_argument("--bad", action="store_true", help="plant one fault per case, each must fail")
    arguments = parser.parse_args()
    words = [int(line, 16) for line in open(arguments.words) if line.strip()]
    events = read_events(arguments.events)
    changes = read_ready(arguments.events)

    if not arguments.bad:
        return report(check(words, events, changes), "link_framer_smoke")

    caught = 0
    planted = mutations(words, events, changes)
    for description, target, copy, copy_events, copy_changes in planted:
        results = {name: (good, detail) for name, good, detail in check(copy, copy_events, copy_changes)}
        others = [name for name, (good, _) in results.items() if not good and name != target]
        good, detail = results[target]
        if not good and not others:
            caught += 1
            print(f"{description}: case {target} failed as it must ({detail})")
        else:
            print(f"FAIL: {description}: case {target} {'passed' if good else 'failed'}, "
                  f"other failing cases {others}")
    print(f"link_framer_smoke --bad: {caught} passed, {len(planted) - caught} failed")
    return caught == len(planted)


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        print("link_framer_smoke: 0 passed, 1 failed")
        sys.exit(1)
