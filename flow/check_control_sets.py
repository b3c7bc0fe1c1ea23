#!/usr/bin/env python3
"""Count the I/O band's flip-flop control sets in a synthesized netlist.

    flow/check_control_sets.py NETLIST --limit N [--list]

A PLC tile has two clock lines and two LSR lines, and each LSR line has its
own SRMODE, so every distinct (clock, LSR net, SRMODE) of the band needs
tiles of its own. The strict legaliser stalled when the band's set and reset
nets grew (runs/2026-12-23-pnr-legaliser.md), so the count may not pass the
limit. A synchronous clear that synthesis maps onto LSR counts as a set of
its own, and a flip-flop without a set or reset counts once per clock. The
band's units are read from flow/floorplan.py.
"""
import argparse
import ast
import collections
import json
import os
import sys

FLOORPLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")


def band_prefixes(path=FLOORPLAN):
    """IO_BAND_UNITS and IO_BAND_GLUE of the floorplan, less IO_BAND_GLUE_FREE."""
    values = {}
    for node in ast.parse(open(path).read()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in ("IO_BAND_UNITS", "IO_BAND_GLUE", "IO_BAND_GLUE_FREE"):
                values[node.targets[0].id] = tuple(ast.literal_eval(node.value))
    missing = {"IO_BAND_UNITS", "IO_BAND_GLUE", "IO_BAND_GLUE_FREE"} - values.keys()
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))}")
    return values["IO_BAND_UNITS"] + values["IO_BAND_GLUE"], values["IO_BAND_GLUE_FREE"]


def control_sets(netlist, inside, outside):
    modules = netlist.get("modules", {})
    tops = [module for module in modules.values() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    top = tops[0]
    names = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or len(label) < len(names[bit]):
                names[bit] = label
    sets = collections.Counter()
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF" or not name.startswith(inside) or name.startswith(outside):
            continue
        clock = cell["connections"]["CLK"][0]
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if isinstance(lsr, str):
            sets[(names.get(clock, str(clock)), "none", "none")] += 1
        else:
            sets[(names.get(clock, str(clock)), names.get(lsr, str(lsr)),
                  cell["parameters"].get("SRMODE", "LSR_OVER_CE"))] += 1
    return sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, required=True, help="most control sets the band may hold")
    parser.add_argument("--list", action="store_true", help="print every control set")
    parser.add_argument("--floorplan", default=FLOORPLAN)
    args = parser.parse_args()
    try:
        inside, outside = band_prefixes(args.floorplan)
        sets = control_sets(json.load(open(args.netlist)), inside, outside)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_control_sets: {error}")
    if not sets:
        sys.exit("check_control_sets: no flip-flop of the band found")
    synchronous = sum(1 for _, _, mode in sets if mode == "LSR_OVER_CE")
    if args.list:
        for (clock, lsr, mode), count in sets.most_common():
            print(f"  {count:6d}  {clock}  {lsr}  {mode}")
    print(f"check_control_sets: {len(sets)} control sets in the band ({synchronous} synchronous), "
          f"{sum(sets.values())} flip-flops, limit {args.limit}")
    if len(sets) > args.limit:
        print(f"check_control_sets: FAIL {len(sets)} control sets over the limit of {args.limit}")
        sys.exit(1)


if __name__ == "__main__":
    main()
