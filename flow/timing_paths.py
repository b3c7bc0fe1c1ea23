#!/usr/bin/env python3
"""Every failing endpoint of a routed run, grouped by unit and register.

nextpnr prints one critical path per clock, but its --detailed-timing-report
gives the latest arrival at every timing endpoint. We turn those into slacks,
so a run shows all the registers that miss and how many of each.

    flow/timing_paths.py REPORT_JSON [--top N] [--depth D]

The script fails when the report lacks the detailed timings, when its worst
slack for a clock is more than 0.05 ns above the report's own critical path,
or more than 0.4 ns below it, so a misread report never passes as a clean one.
"""
import argparse
import collections
import json
import re
import sys

# setup times in ns, as nextpnr 0.11.1 reports them for ECP5
SETUP = {"LSR": 0.356, "WRE": 0.329, "ADA": 0.226, "ADB": 0.226, "DIA": 0.198, "DIB": 0.198}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", type=int, default=20, help="register groups listed per clock")
parser.add_argument("--depth", type=int, default=5, help="hierarchy levels naming a unit")
args = parser.parse_args()

report = json.load(open(args.report))
for section in ("detailed_net_timings", "fmax", "critical_paths"):
    if section not in report:
        sys.exit(f"timing_paths: report has no {section} (run nextpnr with --detailed-timing-report)")
period = {name: 1000.0 / value["constraint"] for name, value in report["fmax"].items()}


def register(cell):
    """A flip-flop's register name without the suffixes that synthesis adds."""
    name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|\$DPRAM|_DI_|_Q_).*$", "", cell)
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[-args.depth:]) if len(parts) > args.depth else name


# A reset synchronizer's asynchronous assert is timed from the reset pin, not
# from a clock, and its bound is the crossing check's, so it is left out here.
# Such an input is an LSR pin whose net is launched by no clock (board_reset_n
# and the PLL locks through core_down) or is a request named async_reset. The
# name alone is not enough, because synthesis can name the chain's flops and
# nets after the nets they drive.
slacks = collections.defaultdict(list)
everything = collections.defaultdict(list)
asynchronous = 0


def synchronizer_input(net, end):
    return end["port"] == "LSR" and (net["event"] == "<async>" or "async_reset" in net["net"] + net["driver"])


for net in report["detailed_net_timings"]:
    for end in net["endpoints"]:
        match = re.match(r"posedge (.+)$", end["event"])
        known = match and match.group(1) in period
        if known:
            clock = match.group(1)
            port = re.sub(r"\d+$", "", end["port"])
            slack = period[clock] - end["delay"][1] - SETUP.get(port, 0.0)
            if net["event"] == end["event"]:
                everything[clock].append(slack)
        if synchronizer_input(net, end):
            asynchronous += 1
            continue
        if known:
            slacks[clock].append((slack, end["cell"], end["port"], net["driver"]))

print(f"{asynchronous} reset synchronizer inputs left out (asynchronous assert)")
status = 0
for clock in sorted(period):
    rows = sorted(slacks.get(clock, []))
    reported = None
    for path in report["critical_paths"]:
        if path["from"] == f"posedge {clock}" and path["to"] == f"posedge {clock}":
            reported = period[clock] - sum(step["delay"] for step in path["path"])
    if not rows:
        print(f"timing_paths: {clock}: no endpoints in the report")
        status = 1
        continue
    worst = rows[0][0]
    note = f"report {reported:.3f} ns" if reported is not None else "no report path"
    print(f"== {clock}: period {period[clock]:.3f} ns, worst slack {worst:.3f} ns ({note})")
    # The report's path of the clock to itself is compared with the worst of
    # every endpoint launched on that clock, the left-out reset synchronizer
    # inputs included, because in a domain with few registers nextpnr's
    # critical path can end at one of them. A worst slack above the report's
    # means endpoints were missed. Below it by up to the largest setup time,
    # the setup taken for the endpoint's port is larger than nextpnr's (the
    # EBR's varies with its width), which only lists a few more endpoints as
    # failing; further below, the report was misread.
    compared = min(everything[clock], default=worst)
    if reported is not None and (compared > reported + 0.05 or compared < reported - 0.4):
        print(f"timing_paths: {clock}: worst slack {compared:.3f} ns differs from the report's {reported:.3f} ns")
        status = 1
    elif reported is not None and compared < reported - 0.05:
        print(f"   the setup taken here is {reported - compared:.3f} ns above nextpnr's for the worst endpoint")
    failing = [row for row in rows if row[0] < 0]
    print(f"   {len(failing)} failing endpoints of {len(rows)}")
    groups = collections.defaultdict(lambda: [0, 0.0, ""])
    for slack, cell, port, driver in failing:
        group = groups[register(cell)]
        group[0] += 1
        if slack < group[1]:
            group[1], group[2] = slack, f"{port} from {driver}"
    for name, (count, slack, example) in sorted(groups.items(), key=lambda item: item[1][1])[:args.top]:
        print(f"   {count:5d} {slack:7.3f}  {name}  ({example[:140]})")
sys.exit(status)
