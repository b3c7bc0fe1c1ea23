#!/usr/bin/env python3
"""Write the ethernet_port smoke case: the RGMII receive stream, the decision
records fed by the lanes, and the expected lane writes and transmit frames."""
import argparse
import os
import random
import struct
import zlib

OWN = bytes.fromhex("020000000001")
HOST = bytes.fromhex("021122334455")
UNIT = bytes.fromhex("02aabbccddee")
OTHER = bytes.fromhex("02000000000f")
EXAMPLE = bytes.fromhex("020000000002")
ETHERTYPE = b"\x88\xb5"

COMMAND_FREE = 1
COMMAND_SLOT = 2
COMMAND_TX_RESET = 3
COMMAND_TX_RESET_END = 4
COMMAND_TX_STOP = 5
COMMAND_TX_RUN = 6


# ring words (four bytes) that a frame of this many bytes takes
def ring_words(length):
    return (length + 3) // 4



def header(kind, flags, sequence, target, carrier, first, count, reserved=0):
    return struct.pack(">BBHHBBBB", kind, flags, sequence, target, carrier, first, count, reserved)


def frame(destination, source, payload):
    body = destination + source + ETHERTYPE + payload
    body += bytes(max(0, 60 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def candidate(rng):
    priority = rng.randrange(65536)
    beams = [rng.randrange(256) for _ in range(4)]
    coefficients = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                    for _ in range(14 * 8)]
    return priority, beams, coefficients


def candidate_bytes(item):
    priority, beams, coefficients = item
    data = struct.pack(">H4B", priority, *beams)
    for i, q in coefficients:
        data += struct.pack(">hh", i, q)
    return data


def request(rng, target, carrier, first, count, last, sequence, destination=OWN, source=UNIT):
    items = [candidate(rng) for _ in range(count)]
    payload = header(0x01, int(last), sequence, target, carrier, first, count)
    payload += b"".join(candidate_bytes(item) for item in items)
    return frame(destination, source, payload), items


def writes(buffer, carrier, first, items):
    lines = []
    for n, (priority, beams, _) in enumerate(items):
        info = (priority << 32) | (beams[0] << 24) | (beams[1] << 16) | (beams[2] << 8) | beams[3]
        lines.append(f"W {buffer} {carrier} {first + n} 1 0 0 {info:012x}")
    for n, (_, _, coefficients) in enumerate(items):
        for k, (i, q) in enumerate(coefficients):
            data = ((i & 0xFFFF) << 16) | (q & 0xFFFF)
            lines.append(f"W {buffer} {carrier} {first + n} 0 {k >> 3} {k & 7} {data:012x}")
    return lines


class Registers:
    """The register map as the bridge should answer it."""

    WRITABLE = {0x0002: 0x100, 0x0004: 0xFFFF, 0x0005: 0xF, 0x0006: 0xFFFFFFFF,
                0x0007: 0xFFFFFFFF, 0x0008: 0x1, 0x000A: 0xFFFF, 0x000B: 0xFFFFFFFF}
    READ_ONLY = {0x0000, 0x0001, 0x0003} | set(range(0x10, 0x20)) | {0x20, 0x21, 0x22}

    def __init__(self):
        self.values = {0x0000: 0x4D494D4F, 0x0001: 0x00000001, 0x0002: 0, 0x0004: 0x400,
                       0x0005: 2, 0x0006: 0, 0x0007: 0, 0x0008: 0, 0x000A: 0x0200,
                       0x000B: 0x00000001}
        self.status = 0x1F
        self.counters = [0] * 16

    @staticmethod
    def mapped(address):
        return (address in Registers.WRITABLE or address in Registers.READ_ONLY
                or 0x0040 <= address <= 0x005F or 0x1000 <= address <= 0x17FF)

    def execute(self, operations):
        result = []
        for opcode, address, data in operations:
            status = 0
            if opcode not in (0x01, 0x02):
                status = 3
            elif not self.mapped(address):
                status = 2
                if opcode == 0x02:
                    data = 0
            elif opcode == 0x02:
                data = self.read(address)
            elif (address in self.READ_ONLY or (address == 0x0005 and data & 0xF == 0)
                  or (0x1000 <= address <= 0x17FF and self.values[0x0008])):
                status = 1
            else:
                self.write(address, data)
            result.append((opcode, status, address, data))
        return result, 0

    def read(self, address):
        if address == 0x0003:
            return self.status | (self.values[0x0008] << 6)
        if 0x0010 <= address <= 0x001F:
            return self.counters[address - 0x10]
        return self.values.get(address, 0)

    def write(self, address, data):
        if address in self.WRITABLE:
            self.values[address] = data & self.WRITABLE[address]
        elif 0x0040 <= address <= 0x005F:
            high, low = data >> 16, data & 0xFFFF
            high = 0x8001 if high == 0x8000 else high
            low = 0x8001 if low == 0x8000 else low
            self.values[address] = (high << 16) | low


def register_frame(registers, operations, sequence, source=HOST):
    payload = header(0x02, 0, sequence, 0, 0, 0, len(operations))
    payload += b"".join(struct.pack(">BBHI", opcode, 0, address, data)
                        for opcode, address, data in operations)
    answer, worst = registers.execute(operations)
    reply = header(0x82, 0, sequence, 0, 0, 0, len(operations), worst)
    reply += b"".join(struct.pack(">BBHI", *item) for item in answer)
    return frame(OWN, source, payload), frame(source, OWN, reply)


def decision_records(rng, target):
    records = []
    for problem in range(28):
        k = rng.randrange(9)
        flags = rng.randrange(16)
        indices = [rng.randrange(48) if layer < k else 0xFF for layer in range(8)]
        gains = [rng.randrange(1 << 32) for _ in range(8)]
        words = [(target << 16) | (problem << 8) | (flags << 4) | k] + indices + gains
        records.append((problem, k, flags, indices, gains, words))
    return records


def decisions_frame(target, sequence, records, destination):
    payload = header(0x81, 0x01, sequence, target, 0, 0, 28)
    for _, k, flags, indices, gains, _ in sorted(records, key=lambda item: item[0]):
        payload += bytes([k, flags]) + bytes(indices) + b"".join(struct.pack(">I", g) for g in gains)
    return frame(destination, OWN, payload)


def write_case(out, generator, stream, decisions, expected, transmitted):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "rx_stream.hex"), "w") as handle:
        handle.write(f"// generated by {generator}\n")
        handle.write("".join(f"{value:04x}\n" for value in stream))
    with open(os.path.join(out, "decisions.hex"), "w") as handle:
        handle.write(f"// generated by {generator}\n")
        handle.write("".join(f"{value:08x}\n" for value in decisions))
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write(f"# generated by {generator}\n")
        handle.write(f"# stream {len(stream)} decisions {len(decisions)}\n")
        handle.write("".join(line + "\n" for line in expected))
        handle.write("".join("T " + data.hex() + "\n" for data in transmitted))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/ethernet_smoke")
    args = parser.parse_args()
    rng = random.Random(7)
    stream = []
    expected = []
    transmitted = []

    def send(data, gap=40, error_at=None):
        for _ in range(7):
            stream.append(0x0155)
        stream.append(0x01D5)
        for n, value in enumerate(data):
            stream.append(0x0100 | (0x0200 if n == error_at else 0) | value)
        stream.extend([0x0000] * gap)

    def command(code):
        stream.append(code << 12)

    registers = Registers()

    # register access, with a refused codebook write and an unknown opcode
    operations = [(0x02, 0x0000, 0), (0x02, 0x0001, 0), (0x01, 0x0004, 0x1234),
                  (0x02, 0x0004, 0), (0x01, 0x1005, 0xAAAA5555), (0x01, 0x0008, 1),
                  (0x01, 0x1006, 1), (0x02, 0x0008, 0), (0x02, 0x0005, 0),
                  (0x02, 0x000A, 0), (0x02, 0x000B, 0), (0x02, 0x0003, 0),
                  (0x02, 0x0200, 0), (0x07, 0x0002, 0), (0x01, 0x0000, 5),
                  (0x01, 0x0005, 0), (0x02, 0x0005, 0), (0x01, 0x0041, 0x80008000),
                  (0x02, 0x0041, 0), (0x01, 0x0101, 3), (0x02, 0x0101, 0)]
    received, reply = register_frame(registers, operations, 0x0101)
    send(received, gap=3000)
    registers.counters[0] += 1
    transmitted.append(reply)

    # slot 110, carrier 0 in two frames
    data, items = request(rng, 110, 0, 0, 3, False, 1)
    send(data)
    registers.counters[0] += 1
    expected.append("C 0")
    expected += writes(0, 0, 0, items)
    data, items = request(rng, 110, 0, 3, 1, True, 2)
    send(data)
    registers.counters[0] += 1
    expected += writes(0, 0, 3, items)

    # bad FCS, foreign address, bad count, late target
    data, _ = request(rng, 110, 1, 0, 2, True, 3)
    send(data[:-1] + bytes([data[-1] ^ 0x01]))
    registers.counters[1] += 1
    data, _ = request(rng, 110, 1, 0, 1, True, 4, destination=OTHER)
    send(data)
    bad = frame(OWN, UNIT, header(0x01, 0, 5, 110, 1, 0, 4) + bytes(454))
    send(bad)
    registers.counters[0] += 1
    registers.counters[3] += 1
    data, _ = request(rng, 101, 1, 0, 1, True, 6)
    send(data)
    registers.counters[0] += 1
    registers.counters[4] += 1

    # receive error inside a frame
    data, _ = request(rng, 110, 1, 0, 1, False, 7)
    send(data, error_at=100)
    registers.counters[2] += 1

    # carrier 1 closes slot 110, a repeat is out of order
    data, items = request(rng, 110, 1, 0, 2, True, 8)
    send(data)
    registers.counters[0] += 1
    expected += writes(0, 1, 0, items)
    expected.append("S 0 110")
    data, _ = request(rng, 110, 1, 0, 2, True, 9)
    send(data)
    registers.counters[0] += 1
    registers.counters[6] += 1

    # slot 111 opens the other buffer, 112 finds none free
    data, items = request(rng, 111, 0, 5, 1, False, 10)
    send(data)
    registers.counters[0] += 1
    expected.append("C 1")
    expected += writes(1, 0, 5, items)
    data, _ = request(rng, 112, 0, 0, 1, False, 11)
    send(data)
    registers.counters[0] += 1
    registers.counters[5] += 1
    expected.append("S 1 111")
    data, _ = request(rng, 112, 0, 1, 1, False, 12)
    send(data)
    registers.counters[0] += 1
    registers.counters[5] += 1

    # counters as seen by the bridge
    registers.counters[0] += 1
    operations = [(0x02, 0x0010 + n, 0) for n in range(8)]
    received, reply = register_frame(registers, operations, 0x0202)
    send(received, gap=3000)
    transmitted.append(reply)

    # lanes release both buffers, slot 113 opens with a zero count and
    # closes at the cut-off
    command(COMMAND_FREE)
    stream.extend([0] * 200)
    data, _ = request(rng, 113, 0, 0, 0, True, 13)
    send(data)
    expected.append("C 0")
    command(COMMAND_SLOT)
    stream.extend([0] * 400)
    expected.append("S 0 113")

    # four long register frames back to back, each write read back at once
    for n in range(4):
        operations = []
        for k in range(90):
            address = 0x0040 + (k + 7 * n) % 32
            operations.append((0x01, address, rng.randrange(1 << 32)))
            operations.append((0x02, address, 0))
        received, reply = register_frame(registers, operations, 0x0300 + n)
        send(received, gap=12)
        transmitted.append(reply)
    stream.extend([0] * 12000)

    # the register example of doc/interface.rst, from another address
    operations = [(0x01, 0x0004, 0x0800), (0x02, 0x0004, 0), (0x01, 0x0005, 0)]
    received, reply = register_frame(registers, operations, 7, source=EXAMPLE)
    send(received, gap=3000)
    transmitted.append(reply)

    # a soft reset of the receive side requested by a register frame, which
    # still gets its whole response. The lanes still hold slot 113 in buffer
    # 0 and announce only buffer 1, so slot 120 opens there and slot 121
    # finds no free buffer until the lanes release both.
    received, reply = register_frame(registers, [(0x01, 0x0002, 0x1), (0x02, 0x0000, 0)], 0x0400)
    send(received, gap=3000)
    transmitted.append(reply)
    data, items = request(rng, 120, 1, 10, 1, False, 14)
    send(data, gap=400)
    expected.append("C 1")
    expected += writes(1, 1, 10, items)
    data, _ = request(rng, 121, 0, 0, 1, False, 15)
    send(data, gap=400)
    expected.append("S 1 120")
    command(COMMAND_FREE)
    stream.extend([0] * 200)

    # the examples of doc/ethernet.rst: a register frame, a request with one
    # candidate and a request with none but the last-frame flag
    operations = [(0x01, 0x0041, 0x80001234), (0x02, 0x0041, 0), (0x02, 0x0009, 0),
                  (0x01, 0x0000, 0x5)]
    received, reply = register_frame(registers, operations, 0x0102, source=EXAMPLE)
    send(received, gap=3000)
    transmitted.append(reply)
    item = (0x1234, [3, 17, 0x80, 42],
            [((256 * b + k) & 0x7FFF, -(256 * b + k)) for b in range(14) for k in range(8)])
    payload = header(0x01, 0, 0x0020, 0x1F45, 0, 46, 1) + candidate_bytes(item)
    send(frame(OWN, EXAMPLE, payload))
    expected.append("C 0")
    expected += writes(0, 0, 46, [item])
    send(frame(OWN, EXAMPLE, header(0x01, 1, 0x0021, 0x1F45, 1, 0, 0)), gap=400)

    # The rest goes into slot 0x1F45, still collecting in buffer 0. A full
    # request, a 64-byte register frame and a full request at the minimum
    # gap: the third starts while the first is still being written into
    # the lanes.
    slot = 0x1F45
    data, items = request(rng, slot, 0, 0, 3, False, 0x30, source=EXAMPLE)
    send(data, gap=12)
    expected += writes(0, 0, 0, items)
    received, reply = register_frame(registers, [(0x02, 0x0000, 0)], 0x0500)
    send(received, gap=12)
    transmitted.append(reply)
    data, items = request(rng, slot, 0, 3, 3, False, 0x31, source=EXAMPLE)
    send(data, gap=400)
    expected += writes(0, 0, 3, items)

    # a bad FCS in the middle of a burst at the minimum gap
    data, items = request(rng, slot, 0, 6, 3, False, 0x32, source=EXAMPLE)
    send(data, gap=12)
    expected += writes(0, 0, 6, items)
    data, _ = request(rng, slot, 0, 9, 3, False, 0x33, source=EXAMPLE)
    send(data[:-1] + bytes([data[-1] ^ 0x80]), gap=12)
    data, items = request(rng, slot, 0, 12, 3, False, 0x34, source=EXAMPLE)
    send(data, gap=400)
    expected += writes(0, 0, 12, items)
    stream.extend([0] * 3000)

    # A tx reset in a quiet moment clears the registers and counters, so the
    # counters read at the end count only the frames below.
    command(COMMAND_TX_RESET)
    stream.extend([0] * 100)
    command(COMMAND_TX_RESET_END)
    stream.extend([0] * 2000)
    registers = Registers()

    # Overfilling the ring. With tx_clk stopped the bridge takes no register
    # words, so the parser stops in the first register frame and every frame
    # behind it stays in the ring. The first burst leaves 645 words held, so
    # the next frame starts with 379 words (1,516 bytes) free and is dropped,
    # and so is every frame after it.
    def overfill(frames):
        held = 0
        for data in frames:
            send(data, gap=12)
            if held <= 1024 - 380:
                held += ring_words(len(data))
                registers.counters[0] += 1
            else:
                registers.counters[2] += 1
        return held

    def floor_write(sequence):
        received, _ = register_frame(Registers(), [(0x01, 0x0004, 0x1111)], sequence)
        return received

    command(COMMAND_TX_STOP)
    stream.extend([0] * 100)
    operations = [(0x02, 0x0004, 0), (0x02, 0x0000, 0)] * 3
    stalling, stalling_reply = register_frame(registers, operations, 0x0600)
    data_a, items_a = request(rng, slot, 0, 15, 3, False, 0x35, source=EXAMPLE)
    data_b, items_b = request(rng, slot, 0, 18, 1, False, 0x36, source=EXAMPLE)
    operations = [(0x02, 0x0040 + k % 32, 0) for k in range(75)]
    long_frame, long_reply = register_frame(registers, operations, 0x0601)
    data_z, _ = request(rng, slot, 0, 19, 3, False, 0x37, source=EXAMPLE)
    held = overfill([stalling, data_a, data_b, long_frame, floor_write(0x0602), data_z])
    assert held == 645
    command(COMMAND_TX_RUN)
    transmitted.append(stalling_reply)
    expected += writes(0, 0, 15, items_a)
    expected += writes(0, 0, 18, items_b)
    transmitted.append(long_reply)
    stream.extend([0] * 6000)
    received, reply = register_frame(registers, [(0x02, 0x0004, 0)], 0x0603)
    registers.counters[0] += 1
    send(received, gap=3000)
    transmitted.append(reply)

    # The second burst leaves exactly 644 words held, so the next frame
    # starts with 380 words (1,520 bytes) free and is kept. The two frames
    # after it are dropped. The last register frame reads the counters.
    command(COMMAND_TX_STOP)
    stream.extend([0] * 100)
    operations = [(0x02, 0x0004, 0), (0x02, 0x0001, 0)] * 3
    stalling, stalling_reply = register_frame(registers, operations, 0x0700)
    data_a, items_a = request(rng, slot, 0, 21, 3, False, 0x38, source=EXAMPLE)
    operations = [(0x02, 0x0000, 0) for _ in range(135)]
    long_frame, long_reply = register_frame(registers, operations, 0x0701)
    data_x, items_x = request(rng, slot, 0, 24, 1, False, 0x39, source=EXAMPLE)
    data_z, _ = request(rng, slot, 0, 25, 1, False, 0x3A, source=EXAMPLE)
    held = overfill([stalling, data_a, long_frame, data_x, floor_write(0x0702), data_z])
    assert held == 765
    command(COMMAND_TX_RUN)
    transmitted.append(stalling_reply)
    expected += writes(0, 0, 21, items_a)
    transmitted.append(long_reply)
    expected += writes(0, 0, 24, items_x)
    stream.extend([0] * 6000)
    registers.counters[0] += 1
    operations = [(0x02, 0x0004, 0)] + [(0x02, 0x0010 + n, 0) for n in range(8)]
    received, reply = register_frame(registers, operations, 0x0703)
    send(received, gap=3000)
    transmitted.append(reply)

    # decision records of slots 110 and 111, interleaved
    first = decision_records(rng, 110)
    second = decision_records(rng, 111)
    rng.shuffle(first)
    rng.shuffle(second)
    order = first[:20] + second[:5] + first[20:] + second[5:]
    decisions = [word for record in order for word in record[5]]
    # decisions go to the source of the last accepted request
    transmitted.append(decisions_frame(110, 0, first, EXAMPLE))
    transmitted.append(decisions_frame(111, 1, second, EXAMPLE))

    write_case(args.out, "tests/unit/ethernet_port_smoke/make_case.py", stream, decisions, expected, transmitted)


if __name__ == "__main__":
    main()
