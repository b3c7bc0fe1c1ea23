"""Check the fallback pair bench's capture of both links."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "link_framer_smoke"))
import check_frames  # noqa: E402
from check_frames import CYCLE_NS, crc  # noqa: E402

FALLBACK_LENGTH = 32

# From an abort's take to the take of a command that waited, and the
# marking bound, in sclk cycles.
READY_BOUND = 48
MARK_BOUND = 10_000 // CYCLE_NS

# A pair, with a cut second copy and the boundary's frame after it, ends
# within this many words of the abort's take. A frame whose sync shows on
# the link AFTER_TAKE words or more after a take was started after it.
PAIR_SPAN = 200
AFTER_TAKE = 7

STATES = ["IDLE", "SYNC0", "SYNC1", "HEAD0", "HEAD1", "HEAD2", "HEAD3", "PAYLOAD", "CRC_HIGH", "CRC_LOW",
          "ABORT0", "ABORT1", "WAKE"]
SLOT, FALLBACK, ABORT_COMMAND = 0, 1, 2


def table_payload(link, slot):
    """Fallback weights of a link as the bench's table holds them in a slot."""
    words = []
    for port in range(16):
        words.append(((link + 1) << 12) | (port << 8) | (slot & 0xFF))
        words.append(((slot & 0xFF) << 8) | (port << 4) | (link + 1))
    return words


def receive(words):
    """The framer smoke test's receiver, with an aborted frame ending at its
    abort word."""
    frames, _, strays = check_frames.receive(words)
    for frame in frames:
        if frame.outcome == "aborted":
            frame.end = frame.abort_at
    return frames, strays


def read_words(path):
    with open(path) as file:
        return [int(line, 16) for line in file]


def read_events(path):
    """Events as dictionaries. Events of tx_clk end with the cycle and the
    word index of each link."""
    events = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("offer", "take", "ready"):
            event = dict(kind=kind, link=int(fields[1]), word=int(fields[2]))
            if kind == "offer":
                event.update(command=int(fields[3]), state=STATES[int(fields[4])], count=int(fields[5]),
                             pending=int(fields[6]))
            elif kind == "take":
                event.update(command=int(fields[3]), target=int(fields[4], 16), flags=int(fields[5], 16),
                             waited=int(fields[6]), state=STATES[int(fields[7])], count=int(fields[8]))
            else:
                event.update(cycles=int(fields[3]))
        elif kind == "bench_errors":
            event = dict(kind=kind, errors=int(fields[1]))
        else:
            event = dict(kind=kind, text=fields[1:-3], cycle=int(fields[-3]),
                         words=(int(fields[-2]), int(fields[-1])))
        events.append(event)
    return events


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = collections.Counter()
        self.groups = collections.defaultdict(collections.Counter)

    def record(self, case, check, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures[check] += 1
            self.groups[check][case.rsplit(" ", 1)[0] if case[-1].isdigit() else case] += 1
            if self.failures[check] <= 4:
                print(f"FAIL {case}: {check}: {message}")


def case_of(cases, link, word):
    name = "before the first case"
    for start, case in cases[link]:
        if start <= word:
            name = case
    return name


def check(words, events, results, summary):
    cases = ([], [])
    resets = ([], [])
    tx_resets = ([], [])
    boundaries = []
    for event in events:
        if event["kind"] == "case":
            for link in range(2):
                cases[link].append((event["words"][link], " ".join(event["text"])))
        elif event["kind"] == "reset":
            link = int(event["text"][0])
            resets[link].append(event["words"][link])
        elif event["kind"] == "tx_reset":
            for link in range(2):
                tx_resets[link].append(event["words"][link])
        elif event["kind"] == "boundary":
            boundaries.append(dict(slot=int(event["text"][0]), fallback=event["text"][1] == "1",
                                   leave=event["text"][2] == "1", words=event["words"]))

    takes = [e for e in events if e["kind"] == "take"]
    offers = [e for e in events if e["kind"] == "offer"]
    readies = [e for e in events if e["kind"] == "ready"]

    received = [receive(words[link]) for link in range(2)]

    for link in range(2):
        frames, strays = received[link]

        def reset_between(first, last):
            return any(first <= word < last for word in resets[link])

        # A frame that a reset of its framer cuts is the reset's business.
        def cut_by_reset(frame):
            return reset_between(frame.start - 2, frame.end + 2)

        # stray words
        for index in strays:
            if reset_between(index - 10, index + 10):
                continue
            results.record(case_of(cases, link, index), "strays", False,
                           f"link {link} word {index}: {words[link][index]:04x} outside a frame")

        # fallback weights of the frame's own target slot
        for frame in frames:
            if frame.fallback and not cut_by_reset(frame):
                expected = table_payload(link, frame.target)
                ok = frame.header[3] == FALLBACK_LENGTH and frame.payload == expected[:len(frame.payload)]
                results.record(case_of(cases, link, frame.start), "weights", ok,
                               f"link {link} {frame.describe()}: payload not the copy of its slot")

        # sequence numbers
        for before, frame in zip(frames, frames[1:]):
            if cut_by_reset(frame) or cut_by_reset(before):
                continue
            expected = 1 if reset_between(before.start, frame.start) else (before.sequence + 1) & 0xFFFF
            results.record(case_of(cases, link, frame.start), "sequence", frame.sequence == expected,
                           f"link {link} {frame.describe()}: sequence {frame.sequence}, expected {expected}")

        # After every abort, the first copy whole, and two whole marked
        # frames before the pair's span ends.
        for take in (t for t in takes if t["link"] == link and t["command"] == ABORT_COMMAND):
            after = [frame for frame in frames if frame.start >= take["word"] + AFTER_TAKE]
            if not after or reset_between(take["word"], after[0].end):
                continue
            case = case_of(cases, link, take["word"])
            first = after[0]
            results.record(case, "first copy whole", first.fallback and first.good,
                           f"link {link} abort taken at word {take['word']}: first copy {first.describe()}")
            end = min([word for word in resets[link] if word > take["word"]] + [take["word"] + PAIR_SPAN])
            span = [frame for frame in after if frame.end <= end]
            whole = 0
            for frame in span:
                if not frame.fallback:
                    break
                whole += frame.good
            if whole < 2 and end < take["word"] + PAIR_SPAN:
                continue
            results.record(case, "pair", whole >= 2,
                           f"link {link} abort taken at word {take['word']}: {whole} whole marked "
                           f"frame(s) in {[frame.outcome for frame in span]}")
            low = any(r["link"] == link and take["word"] < r["word"] <= take["word"] + 2 * READY_BOUND
                      for r in readies)
            results.record(case, "ready low", low,
                           f"link {link} abort taken at word {take['word']}: command_ready never low after it")

        # The last whole frame before the next boundary is the boundary's
        # own frame, unless the link was reset meanwhile.
        for number, boundary in enumerate(boundaries):
            if not boundary["fallback"]:
                continue
            begin = boundary["words"][link]
            end = boundaries[number + 1]["words"][link] if number + 1 < len(boundaries) else len(words[link])
            if reset_between(begin - 20, end) or any(begin - 20 <= w < end for w in tx_resets[link]) \
                    or end - begin < 300:
                continue
            inside = [frame for frame in frames if begin <= frame.start < end and frame.good]
            ok = bool(inside) and inside[-1].fallback and inside[-1].target == boundary["slot"]
            results.record(case_of(cases, link, begin), "boundary frame", ok,
                           f"link {link} boundary of slot {boundary['slot']} at word {begin}: last whole frame "
                           f"{inside[-1].describe() if inside else 'none'}")

        # ready after an abort, and the wait of every command
        for ready in (r for r in readies if r["link"] == link):
            summary["ready"].append(ready["cycles"])
            results.record(case_of(cases, link, ready["word"]), "ready bound", ready["cycles"] <= READY_BOUND,
                           f"link {link} ready {ready['cycles']} cycles after an abort's take")
        for take in (t for t in takes if t["link"] == link):
            summary["wait"].append(take["waited"])
            results.record(case_of(cases, link, take["word"]), "wait bound", take["waited"] <= READY_BOUND,
                           f"link {link} command waited {take['waited']} cycles")

        # where the boundary's command came, and what the link sent
        for number, boundary in enumerate(boundaries):
            begin = boundary["words"][link]
            case = case_of(cases, link, begin)
            if not case.startswith("aim ") or not boundary["fallback"]:
                continue
            offer = next((o for o in offers
                          if o["link"] == link and o["word"] >= begin and o["command"] == FALLBACK), None)
            if offer is None:
                continue
            if offer["word"] > begin + 100:
                place = "none, in the abort"
            elif offer["pending"] == 2:
                place = "abort words"
            elif offer["pending"] == 1 and offer["state"] in ("SYNC0", "SYNC1", "HEAD0", "HEAD1", "HEAD2", "HEAD3"):
                place = "first copy header"
            elif offer["pending"] == 1 and offer["state"] == "PAYLOAD":
                place = "first copy payload"
            elif offer["pending"] == 1 and offer["state"] in ("CRC_HIGH", "CRC_LOW"):
                place = "first copy CRC"
            elif offer["pending"] == 1:
                place = "idle word"
            elif offer["state"] != "IDLE":
                place = "second copy"
            else:
                place = "after the pair"
            reset = max([word for word in resets[link] if word <= begin], default=-1000)
            if begin - reset > 100:
                continue
            span = [frame for frame in frames if reset <= frame.start < begin + 300]
            pattern = " ".join("W" if f.good else "c" for f in span)
            summary["places"][link][place].append((int(case.split()[1]), pattern))

    # one slot frame per link after the pair, the same slot on both links
    for name in {c[1] for c in cases[0]}:
        if not name.startswith(("slot waiting", "recovery while waiting")):
            continue
        slots = []
        for link in range(2):
            start = next(c[0] for c in cases[link] if c[1] == name)
            end = min([c[0] for c in cases[link] if c[0] > start] + [len(words[link])])
            slots.append([f for f in received[link][0] if start <= f.start < end and not f.fallback])
        ok = all(len(s) == 1 and s[0].good for s in slots) and slots[0][0].target == slots[1][0].target
        results.record(name, "slot frame", ok, f"slot frames {[[f.describe() for f in s] for s in slots]}")

    # a slot command is counted at its decision, before either link takes it
    for count in (e for e in events if e["kind"] == "count" and e["text"] == ["slot_frame"]):
        for link in range(2):
            take = next((t for t in takes if t["link"] == link and t["command"] == SLOT
                         and t["word"] >= count["words"][link]), None)
            results.record(case_of(cases, link, count["words"][link]), "count at decision", take is not None,
                           f"link {link}: no slot command taken after the count at word {count['words'][link]}")

    # whether a command was waiting in link 0's crossing when the case's
    # reset or tick came
    for name in (c[1] for c in cases[0] if "while waiting" in c[1] and not c[1].startswith("force")):
        start = next(c[0] for c in cases[0] if c[1] == name)
        end = min([c[0] for c in cases[0] if c[0] > start] + [len(words[0])])
        group = name.rsplit(" ", 1)[0]
        inside = [e for e in events if e["kind"] in ("reset", "tx_reset") and start <= e["words"][0] < end]
        if group.startswith("recovery"):
            marks = [b["words"][0] for b in boundaries if b["leave"] and start <= b["words"][0] < end]
        elif group.startswith(("core", "tx")):
            marks = [e["words"][0] for e in inside if e["kind"] == "tx_reset"]
        else:
            link = "1" if group.startswith("other") else "0"
            marks = [e["words"][0] for e in inside if e["kind"] == "reset" and e["text"] == [link]][-1:]
        mark = marks[0] if marks else None
        waiting = mark is not None and any(
            o["link"] == 0 and o["word"] <= mark and o["command"] == FALLBACK
            and not any(t["link"] == 0 and o["word"] <= t["word"] < mark for t in takes)
            for o in offers if start <= o["word"] < end)
        summary["waiting"][group].append(waiting)

    # marking after a forced fallback
    for force in (e for e in events if e["kind"] == "force"):
        for link in range(2):
            marked = next((f for f in received[link][0] if f.start > force["words"][link] and f.fallback), None)
            latency = marked.start + 4 - force["words"][link] if marked else None
            case = case_of(cases, link, force["words"][link])
            summary["mark"][case.rsplit(" ", 1)[0]].append(latency if latency is not None else -1)
            results.record(case, "marking", latency is not None and latency <= MARK_BOUND,
                           f"link {link}: flags word {latency} cycles after the force")


def plant(words, events, fault):
    """Planted faults in a copy of the capture, each one that a check must
    catch: one bit of a first copy's CRC, a stale slot in a boundary's frame
    with its CRC made good, and a sequence number with its CRC made good."""
    takes = [e for e in events if e["kind"] == "take" and e["command"] == ABORT_COMMAND and e["link"] == 0]
    frames, _ = receive(words[0])
    aimed = [t for t in takes if any(e["kind"] == "case" and e["text"] == ["aim", "40"]
                                     and e["words"][0] <= t["word"] for e in events)][0]
    first = next(f for f in frames if f.start > aimed["word"])

    def refresh(frame):
        body = words[0][frame.start + 2:frame.start + 6 + FALLBACK_LENGTH]
        value = crc(body)
        words[0][frame.start + 6 + FALLBACK_LENGTH] = value >> 16
        words[0][frame.start + 7 + FALLBACK_LENGTH] = value & 0xFFFF

    if fault == "first copy CRC":
        words[0][first.start + 6 + FALLBACK_LENGTH] ^= 0x0010
    elif fault == "stale weights":
        last = [f for f in frames if f.good and f.fallback and f.start < first.start + PAIR_SPAN][-1]
        words[0][last.start + 6] = table_payload(0, last.target - 1)[0]
        refresh(last)
    elif fault == "sequence":
        words[0][first.start + 3] += 1
        refresh(first)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--bad", action="store_true")
    arguments = parser.parse_args()

    paths = [f"{arguments.directory}/words{link}.txt" for link in range(2)]
    events = read_events(f"{arguments.directory}/events.txt")

    if arguments.bad:
        caught = 0
        faults = {"first copy CRC": "first copy whole", "stale weights": "weights", "sequence": "sequence"}
        for fault, check_name in faults.items():
            results = Results()
            summary = dict(ready=[], wait=[], places=(collections.defaultdict(list), collections.defaultdict(list)),
                           mark=collections.defaultdict(list), waiting=collections.defaultdict(list))
            check(plant([read_words(path) for path in paths], events, fault), events, results, summary)
            hit = results.failures[check_name] > 0
            caught += hit
            print(f"planted {fault}: {'caught' if hit else 'NOT caught'} by {check_name} "
                  f"({results.passed} passed, {results.failed} failed)")
        print(f"fallback_pair --bad: {caught} of {len(faults)} planted faults caught")
        return 0 if caught == len(faults) else 1

    results = Results()
    summary = dict(ready=[], wait=[], places=(collections.defaultdict(list), collections.defaultdict(list)),
                   mark=collections.defaultdict(list), waiting=collections.defaultdict(list))
    check([read_words(path) for path in paths], events, results, summary)

    errors = next((e["errors"] for e in events if e["kind"] == "bench_errors"), None)
    results.record("bench", "bench checks", errors == 0, f"{errors} errors in the bench's own checks")

    print("Link 0 in the aimed cases: where the boundary's command came, and the frames from the link reset "
          "(W whole, c cut)")
    for place, aims in sorted(summary["places"][0].items(), key=lambda item: min(item[1])):
        patterns = collections.Counter(pattern for _, pattern in aims)
        print(f"  {place:20s} aims {min(aims)[0]:4d} to {max(aims)[0]:4d}  "
              + ", ".join(f"{pattern} ({number})" for pattern, number in patterns.items()))
    print(f"longest ready-low after an abort: {max(summary['ready'], default=None)} cycles, "
          f"longest wait of a command: {max(summary['wait'], default=None)} cycles")
    for name, waiting in sorted(summary["waiting"].items()):
        print(f"{name}: a command waiting at the event in {sum(waiting)} of {len(waiting)} cases")
    for name, latencies in sorted(summary["mark"].items()):
        print(f"marking after the force, {name}: {min(latencies)} to {max(latencies)} sclk cycles")
    for check_name, number in sorted(results.failures.items()):
        groups = ", ".join(f"{group} {count}" for group, count in sorted(results.groups[check_name].items()))
        print(f"  {check_name}: {number} failed ({groups})")
    print(f"fallback_pair: {results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
