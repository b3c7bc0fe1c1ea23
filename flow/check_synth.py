#!/usr/bin/env python3
"""Check the synthesis statistics: the expected multiplier count and no fabric multiplier."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stat")
parser.add_argument("--multipliers", type=int, default=96)
args = parser.parse_args()

try:
    text = open(args.stat).read()
except OSError as error:
    sys.exit(f"check_synth: cannot read {args.stat}: {error}")

cells = {}
for line in text.splitlines():
    match = re.match(r"^\s+(\d+)\s+([A-Za-z_$][\w$\\]*)\s*$", line)
    if match and match.group(2) not in ("wires", "cells", "ports"):
        cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))

if not cells:
    sys.exit("check_synth: no cell counts found in the statistics")

problems = []
multipliers = cells.get("MULT18X18D", 0)
if multipliers != args.multipliers:
    problems.append(f"MULT18X18D: {multipliers}, expected {args.multipliers}")
for name in cells:
    if name.startswith("$mul") or name.startswith("$__MUL") or name.startswith("$macc"):
        problems.append(f"unmapped multiplier cells: {name} x {cells[name]}")
luts = cells.get("LUT4", 0)
print(f"check_synth: LUT4 {luts}, TRELLIS_FF {cells.get('TRELLIS_FF', 0)}, "
      f"DP16KD {cells.get('DP16KD', 0)}, MULT18X18D {multipliers}")
for problem in problems:
    print(f"check_synth: {problem}")
sys.exit(1 if problems else 0)
