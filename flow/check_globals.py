#!/usr/bin/env python3
"""Check the primary clock networks of a routed run, and a reset carried on one.

    flow/check_globals.py --log LOG --routed ROUTED [--reset-net NET --report REPORT --insertion NS]

nextpnr-ecp5 0.11.1 gives a DCCA output that reaches any pin other than a
clock one only globals 0 to 7. When none of those is left it skips the net
without a message, leaves it unrouted and still times it, so the run ends
normally with the reset pins connected to nothing. It also times the DCCA
and every wire of a global as 0 ns, so the report cannot show how late a
reset carried on a global arrives. The check therefore needs the insertion
delay of the network as a figure of its own.
"""
import argparse
import json
import re
import sys

# PLC LSR0 and LSR1 muxes take these globals (Trellis database, PLC2)
LSR_GLOBALS = {4, 5, 6, 7, 8, 14, 15}
LSR_SETUP = 0.356
GLOBAL_WIRE = re.compile(r"G_HPBX(\d\d)00$")
# H00 to H06 and V00 to V06 with their direction and index, as in H01E0001 or N1_V01N0101
GENERAL_WIRE = re.compile(r"(?:[NSEW]\d_)?[HV]0\d[NSEW]\d{4}$")


def routed_wires(net):
    routing = net.get("attributes", {}).get("ROUTING", "")
    return [wire.split("/")[-1] for wire in routing.split(";")[0::3] if wire.strip()]


def check(log_text, routed, reset_nets, report=None, insertion=None):
    problems = []
    modules = routed.get("modules", {})
    if len(modules) != 1:
        return [f"routed design has {len(modules)} modules, expected one"], {}
    module = next(iter(modules.values()))
    assigned = {name: int(index) for name, index in
                re.findall(r"routing clock net (\S+) using global (\d+)", log_text)}
    if not assigned:
        problems.append("the log has no 'routing clock net ... using global' line")

    # every global is routed
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], port)
    for name, net in module["netnames"].items():
        if not int(str(net.get("attributes", {}).get("ECP5_IS_GLOBAL", "0")), 2):
            continue
        if not routed_wires(net):
            problems.append(f"global net {name} has no routing")
        driver = drivers.get(net["bits"][0])
        if driver and driver[1] == "DCCA" and name not in assigned:
            problems.append(f"global net {name} (DCCA {driver[0]}) was given no global in the log")

    # a reset carried on a global
    for reset in reset_nets:
        net = module["netnames"].get(reset)
        if net is None:
            problems.append(f"no net {reset} in the routed design")
            continue
        bit = net["bits"][0]
        driver = drivers.get(bit)
        if driver is None or driver[1] != "DCCA":
            problems.append(f"{reset} is not driven by a DCCA")
        index = assigned.get(reset)
        if index is None:
            problems.append(f"{reset}: no global assigned in the log")
        elif index not in LSR_GLOBALS:
            problems.append(f"{reset}: global {index} cannot reach an LSR mux directly "
                            f"(only {', '.join(str(value) for value in sorted(LSR_GLOBALS))})")
        wires = routed_wires(net)
        indices = {int(match.group(1)) for match in map(GLOBAL_WIRE.search, wires) if match}
        if index is not None and indices and indices != {index}:
            problems.append(f"{reset}: routed on globals {sorted(indices)}, the log says {index}")
        general = [wire for wire in wires if GENERAL_WIRE.search(wire)]
        if general:
            problems.append(f"{reset}: {len(general)} general routing wire(s) after the DCCA, first {general[0]}, "
                            "which nextpnr times as 0 ns")
        others = sorted({f"{name}.{port}" for name, cell in module["cells"].items()
                         for port, bits in cell["connections"].items()
                         if bit in bits and cell["port_directions"].get(port) == "input" and port != "LSR"})
        if others:
            problems.append(f"{reset}: {len(others)} sink(s) other than an LSR pin, first {others[0]}")

        if report is None:
            problems.append(f"{reset}: no detailed timing report given, so its arrival is not bounded")
            continue
        if insertion is None:
            problems.append(f"{reset}: no insertion delay given for the reset's global")
            continue
        periods = {clock: 1000.0 / value["constraint"] for clock, value in report.get("fmax", {}).items()}
        entries = [net for net in report.get("detailed_net_timings", []) if net["net"] == reset]
        if not entries:
            problems.append(f"{reset}: not in the report's detailed_net_timings")
        for entry in entries:
            for end in entry["endpoints"]:
                clock = re.sub(r"^posedge ", "", end["event"])
                if clock not in periods:
                    problems.append(f"{reset}: endpoint {end['cell']}.{end['port']} on unknown clock {clock}")
                    continue
                if end["delay"][1] + insertion + LSR_SETUP > periods[clock]:
                    problems.append(f"{reset}: {end['cell']}.{end['port']} at {end['delay'][1]:.2f} ns plus "
                                    f"{insertion:.2f} ns insertion and {LSR_SETUP} ns setup, over the "
                                    f"{periods[clock]:.2f} ns period")
    return problems, assigned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--reset-net", action="append", default=[], help="a reset net carried on a global")
    parser.add_argument("--report", help="detailed timing report, to bound the reset's arrival")
    parser.add_argument("--insertion", type=float, help="insertion delay of the reset's global in ns")
    args = parser.parse_args()
    try:
        log_text = open(args.log, errors="replace").read()
        routed = json.load(open(args.routed))
        report = json.load(open(args.report)) if args.report else None
    except (OSError, ValueError) as error:
        sys.exit(f"check_globals: {error}")
    problems, assigned = check(log_text, routed, args.reset_net, report, args.insertion)
    for name, index in sorted(assigned.items(), key=lambda item: item[1]):
        print(f"check_globals: global {index}: {name}")
    for problem in problems:
        print(f"check_globals: FAIL {problem}")
    print(f"check_globals: {len(assigned)} globals, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
