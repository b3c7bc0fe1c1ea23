#!/usr/bin/env python3
"""Compare the smoke test log with the case's expectation."""
import sys
import zlib


def main():
    expected_path, log_path = sys.argv[1], sys.argv[2]
    with open(expected_path) as handle:
        expected = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    try:
        with open(log_path) as handle:
            seen = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"check: cannot read log: {error}")
    if not seen or seen[-1][0] != "E":
        sys.exit("check: log is incomplete")
    failures = int(seen[-1][1])

    events = [line for line in seen if line[0] in "WCS"]
    wanted = [line for line in expected if line[0] in "WCS"]
    for n, (got, want) in enumerate(zip(events, wanted)):
        if got != want:
            print(f"check: lane event {n}: got {' '.join(got)}, expected {' '.join(want)}")
            failures += 1
            break
    if len(events) != len(wanted):
        print(f"check: {len(events)} lane events, expected {len(wanted)}")
        failures += 1

    frames = [bytes.fromhex(line[1]) for line in seen if line[0] == "T"]
    wanted_frames = [bytes.fromhex(line[1]) for line in expected if line[0] == "T"]
    stripped = []
    for data in frames:
        if data[:8] != b"\x55" * 7 + b"\xd5":
            print(f"check: bad preamble {data[:8].hex()}")
            failures += 1
            continue
        body = data[8:]
        if zlib.crc32(body) != 0x2144DF1C:
            print(f"check: bad FCS on a {len(body)}-byte frame")
            failures += 1
        stripped.append(body)
    for want in wanted_frames:
        if want in stripped:
            stripped.remove(want)
        else:
            print(f"check: missing frame of type {want[14]:02x}, {len(want)} bytes")
            near = [got for got in stripped if len(got) == len(want) and got[14] == want[14]]
            for got in near[:1]:
                for offset, (a, b) in enumerate(zip(got, want)):
                    if a != b:
                        print(f"  first difference at byte {offset}: got {a:02x}, expected {b:02x}")
                        break
            failures += 1
    for got in stripped:
        print(f"check: unexpected frame of type {got[14]:02x}, {len(got)} bytes")
        failures += 1

    print(f"check: {len(events)} lane events, {len(frames)} frames, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
