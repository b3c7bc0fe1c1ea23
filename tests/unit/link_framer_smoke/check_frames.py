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

FALLBACK_PAYLOAD = []
for port in range(16):
    FALLBACK_PAYLOAD += [0x1000 + port, 0x7000 - port]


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
            buffer, state, count = int(fields[5]), int(fields[6]), int(fields[7])
            commands.append(dict(index=index, kind=kind, target=target, flags=flags, buffer=buffer,
                                 state=STATES[state], count=count))
        elif fields[0] == "reset":
            resets.append(int(fields[1]))
        elif fields[0] == "release":
            releases.append(int(fields[1]))
        else:
            raise ValueError(f"unknown event line: {line.strip()}")
    return cases, commands, resets, releases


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


def check(words, events):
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


def mutations(words, events):
    """Captures with one planted fault each, and the case that must fail."""
    frames, _, _ = receive(words)
    cases = events[0]

    def frames_of(name):
        start = next(index for index, case in cases if case == name)
        end = next((index for index, _ in cases if index > start), len(words))
        return [frame for frame in frames if start <= frame.start < end]

    def changed(changes):
        copy = list(words)
        for index, value in changes.items():
            copy[index] = value
        return copy

    header = frames_of("abort in HEAD1")[0]
    middle = frames_of("abort at payload word 3584")[0]
    whole = frames_of("abort in CRC_HIGH")[0]
    last = frames_of("abort at the last payload word")[0]
    idle = frames_of("abort while idle")[0]
    cut = frames_of("framer reset in a payload")[0]
    extremes = frames_of("extreme weights")[0]
    held = frames_of("slot frame held behind a fallback frame")[1]
    last_crc = crc(last.header + last.payload)
    return [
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
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("words")
    parser.add_argument("events")
    parser.add_argument("--bad", action="store_true", help="plant one fault per case, each must fail")
    arguments = parser.parse_args()
    words = [int(line, 16) for line in open(arguments.words) if line.strip()]
    events = read_events(arguments.events)

    if not arguments.bad:
        return report(check(words, events), "link_framer_smoke")

    caught = 0
    planted = mutations(words, events)
    for description, target, copy in planted:
        results = {name: (good, detail) for name, good, detail in check(copy, events)}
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
