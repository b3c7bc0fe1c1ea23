"""Check the framer smoke test's word capture against the link frame format."""
import sys
import zlib

SYNC = (0x1ACF, 0xFC1D)
ABORT = 0x8000


def weight(buffer, address):
    return (((buffer * 20480 + address * 7) & 0x7FFF) << 16) | ((address * 13 + 3 * buffer) & 0x7FFF)


def slot_payload(buffer):
    words = []
    for address in range(3584):
        value = weight(buffer, address)
        words += [value >> 16, value & 0xFFFF]
    return words


FALLBACK = []
for port in range(16):
    FALLBACK += [0x1000 + port, 0x7000 - port]

# target, sequence, flags, payload, aborted
EXPECTED = [
    (0x1234, 1, 0x0000, slot_payload(0), False),
    (0x1235, 2, 0x0005, FALLBACK, False),
    (0x1236, 3, 0x0000, slot_payload(1), True),
    (0x1237, 4, 0x0007, FALLBACK, False),
    (0x1237, 5, 0x0007, FALLBACK, False),
]


def crc(words):
    data = b"".join(word.to_bytes(2, "big") for word in words)
    return zlib.crc32(data)


def parse(words):
    first = next(index for index, word in enumerate(words) if word != 0)
    if words[first:first + 3] != [ABORT, ABORT, 0]:
        raise ValueError(f"reset words {words[first:first + 3]} are not two aborts then idle")
    frames = []
    index = first + 3
    while index < len(words):
        if words[index] == 0:
            index += 1
            continue
        if tuple(words[index:index + 2]) != SYNC:
            raise ValueError(f"word {index}: {words[index]:04x} outside a frame")
        header = words[index + 2:index + 6]
        length = header[3]
        start = index + 6
        payload = []
        position = start
        aborted = False
        while position < start + length:
            if words[position] == ABORT:
                if words[position + 1] != ABORT:
                    raise ValueError(f"word {position}: single abort word")
                aborted = True
                position += 2
                break
            payload.append(words[position])
            position += 1
        if not aborted:
            sent = (words[position] << 16) | words[position + 1]
            if sent != crc(header + payload):
                raise ValueError(f"frame at {index}: CRC {sent:08x}, expected {crc(header + payload):08x}")
            position += 2
        frames.append((header, payload, aborted))
        index = position
    return frames


def main(path):
    words = [int(line, 16) for line in open(path) if line.strip()]
    frames = parse(words)
    if len(frames) != len(EXPECTED):
        raise ValueError(f"{len(frames)} frames, expected {len(EXPECTED)}")
    for number, ((header, payload, aborted), expected) in enumerate(zip(frames, EXPECTED)):
        target, sequence, flags, content, was_aborted = expected
        if header[:3] != [target, sequence, flags] or header[3] != len(content):
            raise ValueError(f"frame {number}: header {[hex(w) for w in header]}")
        if aborted != was_aborted:
            raise ValueError(f"frame {number}: aborted {aborted}, expected {was_aborted}")
        if payload != content[:len(payload)] or (not aborted and len(payload) != len(content)):
            raise ValueError(f"frame {number}: payload differs")
    print(f"{len(frames)} frames good")


if __name__ == "__main__":
    try:
        main(sys.argv[1])
    except (ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
