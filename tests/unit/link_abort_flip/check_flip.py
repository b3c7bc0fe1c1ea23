#!/usr/bin/env python3
"""Receive the framer capture with one bit of the first abort word flipped."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "link_framer_smoke"))
from check_frames import (ABORT, ABORT_COMMAND, CYCLE_NS, FALLBACK_PAYLOAD,  # noqa: E402
                          read_events, receive)

# the specification's bound from the flag to the mark on both links
MARK_LIMIT_NS = 10_000


def first_mark(frames, taken, target):
    """The flags word of the first whole fallback frame for the target."""
    for frame in frames:
        if (frame.start > taken and frame.outcome == "good" and frame.target == target
                and frame.flags & 0x5 == 0x5 and frame.payload == FALLBACK_PAYLOAD):
            return frame.start + 4
    return None


def abort_cases(words, events):
    """Cases whose abort command put abort words into a frame, with the
    command's edge, its target, the first abort word and whether the abort
    words stand in the CRC's place."""
    cases, commands, _, _ = events
    frames, _, _ = receive(words)
    bounds = [index for index, _ in cases] + [len(words)]
    found = []
    for number, (start, name) in enumerate(cases):
        end = bounds[number + 1]
        aborts = [c for c in commands if c["kind"] == ABORT_COMMAND and start <= c["index"] < end]
        if not aborts:
            continue
        taken = aborts[0]["index"]
        first = next((i for i in range(taken, end) if words[i] == ABORT), None)
        if first is not None:
            in_crc = any(frame.outcome == "bad CRC" and frame.end - 2 == first for frame in frames)
            found.append((name, taken, aborts[0]["target"], first, in_crc))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("words")
    parser.add_argument("events")
    parser.add_argument("--bad", action="store_true",
                        help="flip the same bit in both abort words, as a framer that sent one would")
    arguments = parser.parse_args()
    words = [int(line, 16) for line in open(arguments.words) if line.strip()]
    events = read_events(arguments.events)
    cases = abort_cases(words, events)
    if not cases:
        print("FAIL: no abort words in the capture")
        return False

    passed = failed = caught = 0
    for name, taken, target, first, in_crc in cases:
        worst = 0
        missed = []
        for bit in range(16):
            copy = list(words)
            copy[first] ^= 1 << bit
            if arguments.bad:
                copy[first + 1] ^= 1 << bit
            frames, _, _ = receive(copy)
            mark = first_mark(frames, taken, target)
            if mark is None or (mark - taken) * CYCLE_NS > MARK_LIMIT_NS:
                missed.append(bit)
            else:
                worst = max(worst, mark - taken)
        if missed:
            failed += 1
            print(f"case {name}: FAIL: no mark within {MARK_LIMIT_NS} ns with bit(s) {missed} flipped")
        else:
            passed += 1
            print(f"case {name}: pass: mark at most {worst} sclk cycles ({worst * CYCLE_NS} ns) "
                  f"after the command, whichever bit of the first abort word is flipped")
        # Abort words in the CRC's place fail the frame whatever their value,
        # so only that case keeps its mark with both words flipped.
        caught += bool(missed) != in_crc

    if arguments.bad:
        print(f"link_abort_flip --bad: {caught} of {len(cases)} cases as they must be "
              f"(a miss, or a mark where the abort words stand in the CRC's place)")
        return caught == len(cases)
    print(f"link_abort_flip: {passed} passed, {failed} failed")
    return failed == 0 and passed > 0


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        print("link_abort_flip: 0 passed, 1 failed")
        sys.exit(1)
