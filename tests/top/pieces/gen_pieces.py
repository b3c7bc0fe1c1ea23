#!/usr/bin/env python3
"""Write the small stimuli of the piece benches into a build folder."""
import random
import sys
import zlib
from pathlib import Path

SYNC = [0x1ACF, 0xFC1D]
ABORT = 0x8000


def link_crc(words):
    data = b"".join(w.to_bytes(2, "big") for w in words)
    return zlib.crc32(data)


def link_frame(target, sequence, flags, payload, bad_crc=False):
    header = [target, sequence, flags, len(payload)]
    crc = link_crc(header + payload) ^ (0x10 if bad_crc else 0)
    return SYNC + header + payload + [crc >> 16, crc & 0xFFFF]


def weights(rng, count):
    return [rng.choice([rng.randrange(0, 0x8000), rng.randrange(0x8001, 0x10000)]) for _ in range(count)]


def link_stimuli(rng, folder):
    """Word stream for the serializer and the frames the receiver must report.

    stream.hex holds one word per line, or 'R' for a link reset of 200 sclk
    cycles. expected.txt has one line per frame: target, sequence, flags,
    length, crc_good, aborted, and the CRC-32 of the payload words received.
    """
    stream, expected = [], []

    def idle(n):
        stream.extend(["0000"] * n)

    def frame(target, sequence, flags, payload, bad_crc=False, abort_at=None):
        words = link_frame(target, sequence, flags, payload, bad_crc)
        if abort_at is None:
            stream.extend(f"{w:04x}" for w in words)
            received = payload
        else:
            stream.extend(f"{w:04x}" for w in words[: 6 + abort_at])
            stream.extend([f"{ABORT:04x}"] * 2)
            received = payload[:abort_at]
        expected.append(
            f"{target:04x} {sequence:04x} {flags:04x} {len(payload):04x} "
            f"{0 if bad_crc or abort_at is not None else 1} {0 if abort_at is None else 1} "
            f"{link_crc(received):08x}")

    idle(40)
    frame(0x0100, 1, 0x0005, weights(rng, 32))
    idle(17)
    frame(0x0101, 2, 0x0000, weights(rng, 7168))
    idle(5)
    frame(0x0102, 3, 0x0000, weights(rng, 7168), abort_at=1234)
    idle(9)
    frame(0x0103, 4, 0x0000, weights(rng, 300), bad_crc=True)
    frame(0x0104, 5, 0x0007, weights(rng, 32))
    idle(3)
    # reset in the middle of a payload; the receiver sees the clock stop
    words = link_frame(0x0105, 6, 0, weights(rng, 600))
    stream.extend(f"{w:04x}" for w in words[:400])
    expected.append("0105 0006 0000 0258 0 1 *")
    stream.append("R")
    stream.extend([f"{ABORT:04x}"] * 2)
    idle(30)
    frame(0x0106, 7, 0x0000, weights(rng, 7168))
    idle(50)
    (folder / "link_stream.hex").write_text("\n".join(stream) + "\n")
    (folder / "link_expected.txt").write_text("\n".join(expected) + "\n")


def ethernet_frame(rng, length):
    destination = bytes([0x02, 0, 0, 0, 0, 0x01])
    source = bytes([0x02, 0, 0, 0, 0, 0x02])
    body = bytes(rng.randrange(256) for _ in range(length - 18))
    return destination + source + b"\x88\xb5" + body


def phy_stimuli(rng, folder):
    """Frames for both RGMII directions: length, flags and bytes without FCS.

    A line is 'frame <corrupt_fcs> <gap_bytes> <hex bytes>'.
    """
    lines = []
    for index, length in enumerate([64, 1390, 64, 600, 1518, 70]):
        corrupt = 1 if index == 3 else 0
        gap = 200 if index == 2 else 0
        lines.append(f"frame {corrupt} {gap} {ethernet_frame(rng, length).hex()}")
    (folder / "phy_frames.txt").write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    link_stimuli(rng, folder)
    phy_stimuli(rng, folder)


if __name__ == "__main__":
    main()
