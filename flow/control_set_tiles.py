#!/usr/bin/env python3
"""Slice tiles that each floorplan region's flip-flop control sets need, against the tiles it has."""
import argparse
import math
import os
import re
import subprocess
import sys

# Share of a region's tiles that its control sets may need (doc/floorplan.rst,
# Control sets). The band has no tighter figure, because 0.49 set between
# two netlists was passed by one that legalised on four seeds at 0.543.
LIMIT = 0.80

STOP = "control sets: check-only run stops before placement"


def params_of(cell):
    params = {}
    for key, value in cell.params:
        params[key] = str(value).strip()
    return params


def nets_of(cell):
    nets = {}
    for port, info in cell.ports:
        nets[port] = info.net.name if info.net is not None else ""
    return nets


# Tile and slice keys as nextpnr-ecp5 0.11.1 compares them. Every flip-flop
# of a PLC tile must share one clock net, one set/reset net (none counts as
# a net of its own), the clock and LSR inversion and SRMODE. The two
# flip-flops of a slice must also share the CE net, a constant CE, the CE
# inversion and GSR.
def tile_key(params, nets):
    return (nets.get("CLK", ""), nets.get("LSR", ""), params.get("CLKMUX", "CLK") in ("INV", "0"),
            params.get("LSRMUX", "LSR") == "INV", params.get("SRMODE", "LSR_OVER_CE") == "ASYNC")


def slice_key(params, nets):
    cemux = params.get("CEMUX", "CE")
    return (nets.get("CE", ""), cemux in ("0", "1"), cemux in ("INV", "0"),
            params.get("GSR", "ENABLED") == "ENABLED")


def ff_tiles(groups):
    """Tiles for flip-flops grouped {tile key: {slice key: count}}: two per slice, four slices per tile."""
    return sum(math.ceil(sum(math.ceil(count / 2) for count in slices.values()) / 4)
               for slices in groups.values())


def comb_tiles(modes):
    """Tiles for the LUT side: eight LUT places per tile, one LUT RAM (six places) per tile at most."""
    places = sum(modes.values())
    return max(math.ceil(places / 8), math.ceil(modes.get("DPRAM", 0) / 4))


def inside(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def evaluate(ctx):
    # region assignment
    region_spec = os.environ.get("CONTROL_SETS_REGION", "")
    if region_spec:
        name, corners = region_spec.split("=")
        regions = {name: [tuple(int(value) for value in corners.split(","))]}
        halves = {}
        assignment = {}
        for cell_name, cell in ctx.cells:
            if cell.type in ("TRELLIS_FF", "TRELLIS_COMB"):
                assignment[cell_name] = name
    else:
        plan = {"ctx": ctx, "__name__": "floorplan"}
        source = open("flow/floorplan.py").read()
        try:
            exec(compile(source, "flow/floorplan.py", "exec"), plan)
        except RuntimeError as error:
            if "check-only run stops before placement" not in str(error):
                raise
        else:
            raise RuntimeError("control sets: flow/floorplan.py ran on without check-only")
        regions = plan["REGIONS"]
        halves = plan["HALVES"]
        assignment = dict(plan["held"])
        assignment.update(plan["free_cells"])

    # PLC tiles, from the plan's bel counts where it has them
    plc_tiles = set()
    if region_spec:
        for bel in ctx.getBels():
            if ctx.getBelType(bel) == "TRELLIS_FF":
                location = ctx.getBelLocation(bel)
                plc_tiles.add((location.x, location.y))
    else:
        plc_tiles = {tile for tile, counts in plan["tile_counts"].items() if counts.get("TRELLIS_FF", 0)}

    groups = {name: {} for name in regions}
    modes = {name: {} for name in regions}
    for cell_name, cell in ctx.cells:
        region = assignment.get(cell_name)
        if region is None:
            continue
        if cell.type == "TRELLIS_FF":
            params, nets = params_of(cell), nets_of(cell)
            slices = groups[region].setdefault(tile_key(params, nets), {})
            key = slice_key(params, nets)
            slices[key] = slices.get(key, 0) + 1
        elif cell.type == "TRELLIS_COMB":
            mode = params_of(cell).get("MODE", "LOGIC")
            modes[region][mode] = modes[region].get(mode, 0) + 1

    rows = [(name, (name,)) for name in regions]
    rows += [(name, parts) for name, parts in halves.items() if all(part in regions for part in parts)]
    print(f"control sets: {'region':10s} {'tiles':>5s} {'FFs':>6s} {'clocks':>6s} {'LSR nets':>8s} "
          f"{'sets':>5s} {'FF tiles':>8s} {'LUT tiles':>9s} {'need':>5s} {'ratio':>6s} {'limit':>6s}")
    listed = os.environ.get("CONTROL_SETS_NETS", "").split()
    problems = []
    checked = 0
    for name, parts in rows:
        rectangles = [rectangle for part in parts for rectangle in regions[part]]
        tiles = sum(1 for x, y in plc_tiles if inside(x, y, rectangles))
        merged, comb = {}, {}
        for part in parts:
            for key, slices in groups[part].items():
                target = merged.setdefault(key, {})
                for inner, count in slices.items():
                    target[inner] = target.get(inner, 0) + count
            for mode, count in modes[part].items():
                comb[mode] = comb.get(mode, 0) + count
        flip_flops = sum(sum(slices.values()) for slices in merged.values())
        if flip_flops + sum(comb.values()) == 0:
            continue
        checked += 1
        clocks = len({key[0] for key in merged})
        lsr_nets = len({key[1] for key in merged})
        need_ff, need_comb = ff_tiles(merged), comb_tiles(comb)
        need = max(need_ff, need_comb)
        ratio = need / tiles if tiles else float("inf")
        print(f"control sets: {name:10s} {tiles:5d} {flip_flops:6d} {clocks:6d} {lsr_nets:8d} {len(merged):5d} "
              f"{need_ff:8d} {need_comb:9d} {need:5d} {ratio:6.3f} {LIMIT:6.2f}")
        if ratio > LIMIT:
            problems.append(f"{name}: {need} tiles needed of {tiles} ({ratio:.3f} > {LIMIT:.2f})")
        if name in listed:
            nets = {}
            for key, slices in merged.items():
                nets[key[1]] = nets.get(key[1], 0) + sum(slices.values())
            for net, count in sorted(nets.items(), key=lambda item: (-item[1], item[0])):
                print(f"control sets:   {name} {count:6d} {net or '(none)'}")

    if checked == 0:
        problems.append("no region holds a cell")
    if problems:
        raise RuntimeError("control sets: FAIL " + "; ".join(problems))
    print(f"control sets: {checked} regions within their limits")
    raise RuntimeError(STOP)


def plan_options():
    match = re.search(r'^export FLOORPLAN_OPTIONS="([^"]*)"', open("flow/pnr.sh").read(), re.MULTILINE)
    if match is None:
        sys.exit("control_set_tiles: FAIL no FLOORPLAN_OPTIONS in flow/pnr.sh")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/synth/mimo_top.json")
    parser.add_argument("--units", default="build/synth/units.json")
    parser.add_argument("--lpf", default="constraints/mimo.lpf")
    parser.add_argument("--region", default="", help="NAME=x0,y0,x1,y1 holds every cell there instead of the plan")
    parser.add_argument("--nets", nargs="*", default=[], help="regions whose set/reset nets are listed")
    args = parser.parse_args()
    for path in [args.netlist] + ([] if args.region else [args.units, args.lpf]):
        if not os.path.isfile(path):
            sys.exit(f"control_set_tiles: FAIL {path} is missing")

    environment = dict(os.environ, CONTROL_SETS_REGION=args.region, CONTROL_SETS_NETS=" ".join(args.nets),
                       FLOORPLAN_UNITS=args.units,
                       FLOORPLAN_OPTIONS="check-only " + plan_options())
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", args.netlist,
               "--pre-place", os.path.abspath(__file__), "-q"]
    if not args.region:
        command += ["--lpf", args.lpf]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"control_set_tiles: FAIL nextpnr did not run: {error}")
    output = result.stdout + result.stderr
    table = [line for line in output.splitlines() if line.startswith("control sets:")]
    for line in table:
        print(line)
    failures = [line for line in output.splitlines() if line.startswith("RuntimeError: control sets: FAIL")]
    if failures:
        print(failures[0][len("RuntimeError: "):])
        sys.exit(1)
    if STOP not in output or not any("regions within" in line for line in table):
        print(output[-3000:])
        sys.exit("control_set_tiles: FAIL the check did not finish")
    print("control_set_tiles: passed")


if "ctx" in globals():
    evaluate(ctx)  # noqa: F821
elif __name__ == "__main__":
    main()
