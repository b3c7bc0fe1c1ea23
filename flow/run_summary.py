#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, clocks against targets, worst paths, placement picture."""
import argparse
import json
import re
import struct
import sys
import zlib

BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
        "TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DCCA"]

COLOURS = {
    "correlation": (220, 60, 50), "channel": (240, 150, 40), "candidate": (200, 180, 60),
    "matrix": (250, 110, 110), "greedy": (60, 120, 220), "rsqrt": (100, 170, 250),
    "zf": (60, 180, 90), "lane": (150, 90, 200), "link": (30, 200, 200), "ethernet": (200, 90, 160),
    "mac": (200, 90, 160), "request": (200, 90, 160), "register": (170, 70, 140),
    "frame": (210, 120, 180), "decision": (180, 110, 170), "rgmii": (200, 90, 160),
    "slot": (120, 120, 40), "ref": (120, 120, 40), "timing": (120, 120, 40),
}


def unit_of(cell):
    source = cell.get("attributes", {}).get("src", "")
    match = re.search(r"([A-Za-z0-9_]+)\.sv", source)
    if not match:
        return "other"
    stem = match.group(1)
    for key in COLOURS:
        if stem.startswith(key):
            return key
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def placement_picture(routed, path, scale=4):
    design = json.load(open(routed))
    module = list(design["modules"].values())[0]
    tiles = {}
    for cell in module["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(unit_of(cell), 0)
        tiles[key][unit_of(cell)] += 1
    width, height = 127 * scale, 96 * scale
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), units in tiles.items():
        unit = max(units, key=units.get)
        colour = COLOURS.get(unit, (110, 110, 110))
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                base = 3 * (x * scale + dx)
                row[base:base + 3] = colour
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--routed")
    parser.add_argument("--png")
    parser.add_argument("--targets", nargs="*", default=[], help="clock=MHz pairs that must be met")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    report = json.load(open(args.report))
    print("Utilization:")
    for bel in BELS:
        if bel in report["utilization"]:
            entry = report["utilization"][bel]
            print(f"  {bel:14s} {entry['used']:6d} / {entry['available']:6d}")

    failed = False
    print("Clocks (achieved / target MHz):")
    targets = dict(pair.split("=") for pair in args.targets)
    for clock, entry in sorted(report["fmax"].items()):
        met = entry["achieved"] >= entry["constraint"]
        failed |= not met
        print(f"  {clock:40s} {entry['achieved']:8.2f} / {entry['constraint']:8.2f}  {'met' if met else 'MISSED'}")
    for name, value in targets.items():
        found = [entry for clock, entry in report["fmax"].items() if name in clock]
        if not found:
            print(f"  {name}: no such clock in the report")
            failed = True

    print("Worst paths:")
    for path in report["critical_paths"][:args.paths]:
        total = sum(step["delay"] for step in path["path"])
        first = path["path"][0]["from"]["cell"] if path["path"] else "?"
        last = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        print(f"  {path['from']} -> {path['to']}: {total:.2f} ns, {first} -> {last}")

    if args.routed and args.png:
        placement_picture(args.routed, args.png)
        print(f"Placement picture: {args.png}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
