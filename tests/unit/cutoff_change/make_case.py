#!/usr/bin/env python3
"""Write the CUTOFF change case for the ethernet_port smoke bench."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ethernet_port_smoke"))
from make_case import (UNIT, Registers, decision_records, decisions_frame,  # noqa: E402
                       register_frame, request, write_case, writes)

SLOT = 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/cutoff_change")
    parser.add_argument("--bad", action="store_true",
                        help="expect the lead sampled once, so the requests after the change stay late")
    args = parser.parse_args()
    rng = random.Random(11)
    stream = []
    expected = []
    transmitted = []
    registers = Registers()

    def send(data, gap=40):
        stream.extend([0x0155] * 7 + [0x01D5])
        stream.extend(0x0100 | value for value in data)
        stream.extend([0x0000] * gap)

    def set_cutoff(lead, sequence):
        received, reply = register_frame(registers, [(0x01, 0x0005, lead), (0x02, 0x0005, 0)], sequence)
        send(received, gap=12)
        registers.counters[0] += 1
        transmitted.append(reply)

    def late(target, sequence):
        data, _ = request(rng, target, 0, 0, 1, False, sequence)
        send(data, gap=400)
        registers.counters[0] += 1
        registers.counters[4] += 1

    # lead 4: a request two slots ahead is late
    set_cutoff(4, 0x0801)
    late(SLOT + 2, 1)

    # Lead 1, and the same request at the minimum gap behind the write is
    # taken. The bad expectation keeps the old lead, as a sampled shadow would.
    set_cutoff(1, 0x0802)
    if args.bad:
        late(SLOT + 2, 2)
        late(SLOT + 3, 3)
    else:
        data, items = request(rng, SLOT + 2, 0, 0, 2, False, 2)
        send(data, gap=400)
        registers.counters[0] += 1
        expected.append("C 0")
        expected += writes(0, 0, 0, items)

        # a newer slot three ahead closes the first
        data, items = request(rng, SLOT + 3, 1, 4, 1, False, 3)
        send(data, gap=400)
        registers.counters[0] += 1
        expected.append("S 0 102")
        expected.append("C 1")
        expected += writes(1, 1, 4, items)

    # Lead 4 again. The collecting slot is now past its cut-off and closes
    # with no further frame, and a request four ahead is late.
    set_cutoff(4, 0x0803)
    stream.extend([0x0000] * 400)
    if not args.bad:
        expected.append("S 1 103")
    late(SLOT + 4, 4)

    # counters 0x0010 to 0x0016, the reading frame counted first
    registers.counters[0] += 1
    received, reply = register_frame(registers, [(0x02, 0x0010 + n, 0) for n in range(7)], 0x0804)
    send(received, gap=3000)
    transmitted.append(reply)

    # one slot's decisions, so that the bench has records to send
    records = decision_records(rng, SLOT + 2)
    decisions = [word for record in records for word in record[5]]
    transmitted.append(decisions_frame(SLOT + 2, 0, records, UNIT))

    write_case(args.out, "tests/unit/cutoff_change/make_case.py", stream, decisions, expected, transmitted)


if __name__ == "__main__":
    main()
