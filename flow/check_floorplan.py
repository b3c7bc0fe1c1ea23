#!/usr/bin/env python3
"""Run the floorplan's count check on the synthesized netlist, then on a planted mismatch that must fail."""
import json
import os
import subprocess
import sys

NETLIST = "build/synth/mimo_top.json"
UNITS = "build/synth/units.json"
PLANTED = "build/floorplan/units_planted.json"


def run(units, options=""):
    environment = dict(os.environ, FLOORPLAN_OPTIONS="check-only " + options, FLOORPLAN_UNITS=units)
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", NETLIST,
         "--lpf", "constraints/mimo.lpf", "--pre-place", "flow/floorplan.py", "-q"],
        env=environment, capture_output=True, text=True, timeout=900)
    return result.stdout + result.stderr


os.makedirs("build/floorplan", exist_ok=True)
failures = 0

output = run(UNITS)
if "count check passed" not in output or "flip-flops by name / synthesized" not in output:
    print(output[-3000:])
    print("check_floorplan: FAIL the count check did not pass on the synthesized netlist")
    failures += 1
else:
    print([line for line in output.splitlines() if "flip-flops by name" in line][0])

# the plan that flow/pnr.sh places with
output = run(UNITS, "io-band=19 selectors-low hard-low lanes-top")
if "count check passed" not in output or "floorplan: half0" not in output:
    print(output[-3000:])
    print("check_floorplan: FAIL the checks did not pass on the plan of flow/pnr.sh")
    failures += 1
else:
    print([line for line in output.splitlines() if "floorplan: half0" in line][0])

# plant: the Ethernet port gets 500 flip-flops more than the netlist has
stats = json.load(open(UNITS))
planted = [name for name in stats["modules"] if name.endswith("$mimo_top.ethernet")]
if len(planted) != 1:
    print(f"check_floorplan: FAIL {len(planted)} ethernet modules in {UNITS}")
    failures += 1
else:
    cells = stats["modules"][planted[0]]["num_cells_by_type"]
    cells["TRELLIS_FF"] = cells.get("TRELLIS_FF", 0) + 500
    json.dump(stats, open(PLANTED, "w"))
    output = run(PLANTED)
    if "ethernet.: " not in output or "synthesized" not in output or "count check passed" in output:
        print(output[-3000:])
        print("check_floorplan: FAIL the planted count mismatch was not caught")
        failures += 1
    else:
        print("check_floorplan: planted mismatch caught: "
              + [line for line in output.splitlines() if "ethernet.: " in line][0][:200])

# plant: the Ethernet region shrunk to 8 by 8 tiles, too small for its cells
output = run(UNITS, "plant-small-ethernet")
if "ethernet: " not in output or "places" not in output or "count check passed" in output:
    print(output[-3000:])
    print("check_floorplan: FAIL the planted region overflow was not caught")
    failures += 1
else:
    print("check_floorplan: planted overflow caught: "
          + [line for line in output.splitlines() if line.startswith("RuntimeError: floorplan")][0][:200])

# plant: the board units' EBR held to the band, which has no EBR site
output = run(UNITS, "io-band=19 selectors-low hard-low lanes-top plant-held-block")
if "held to io, which has no DP16KD site" not in output or "count check passed" in output:
    print(output[-3000:])
    print("check_floorplan: FAIL the EBR held to the band was not caught")
    failures += 1
else:
    print("check_floorplan: planted held block caught: "
          + [line for line in output.splitlines() if line.startswith("RuntimeError: floorplan")][0][:200])

print(f"check_floorplan: {5 - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
