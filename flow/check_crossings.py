#!/usr/bin/env python3
"""Check every clock crossing of a routed run against its bound in doc/clocks.rst.

Reads nextpnr's report written with --detailed-timing-report, where each net
lists its launching clock and, per sink, the capturing clock and the routed
delay (least and greatest). A net whose sink is captured on another clock
than the one that launched it is a crossing net. Each must end at the first
flip-flop of a synchronizer or a reset synchronizer, carry the held word of a
handshake or of a link status receiver, the read data of a dual-clock FIFO's
LUT RAM, a lane's candidate valid flags, a link's serializer reset or the
fallback weights that a framer loads into its ring; anything else fails as
unclassified.
"""
import argparse
import json
import re
import sys

CLOCKS = {
    "rx": ("rgmii_rxc", 8.0),
    "tx": ("tx_clk", 8.0),
    "dp": ("dp_clk", 1000.0 / 93.75),
    "sel": ("sel_clk", 1000.0 / 75.0),
    "tim": ("tim_clk", 8.0),
    "sclk_left": ("sclk_left", 8.0),
    "sclk_right": ("sclk_right", 8.0),
}

# kinds of crossing net that show each library cell of the table in the routed design
ROUTED_CELLS = {
    "sync_bits": ("sync", "gray"),
    "pulse_cross": ("sync",),
    "handshake_cross": ("held", "sync"),
    "dc_fifo": ("gray", "fifo data"),
    "reset_sync": ("reset",),
    "status_receiver": ("status word",),
    "candidate_store": ("buffer flags",),
    "link_phy": ("gear reset",),
}


def domain_of(event):
    """'posedge $glbnet$dp_clk' -> 'dp'; None for <async> and unknown events."""
    match = re.match(r"(posedge|negedge) (\S+)$", event or "")
    if not match:
        return None
    for domain, (net, _) in CLOCKS.items():
        if net in match.group(2):
            return domain
    return "unknown:" + match.group(2)


def read_table(path):
    """Rows of the crossing table: (source, destination, cells)."""
    text = open(path).read()
    start = text.find("Clock crossings\n---")
    if start < 0:
        raise ValueError(f"{path}: no 'Clock crossings' section")
    rows = []
    inside = False
    for line in text[start:].splitlines():
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if line.startswith("Resets") or (inside and line.strip() and not line[0].isspace()):
            break
        match = re.match(r"\s+\* - (\S+)\s*$", line)
        if match:
            rows.append([match.group(1)])
        elif rows and re.match(r"\s+- ", line):
            rows[-1].append(line.strip()[2:].strip())
        elif rows and len(rows[-1]) > 1 and re.match(r"\s{7,}\S", line):
            rows[-1][-1] += " " + line.strip()
    table = []
    for row in rows:
        if row[0] == "Source":
            continue
        if len(row) != 5:
            raise ValueError(f"{path}: crossing row {row} does not have five columns")
        source, destination, _, _, cells = row
        for domain in (source, destination):
            if domain not in CLOCKS:
                raise ValueError(f"{path}: unknown clock domain {domain!r} in the crossing table")
        table.append((source, destination, [cell.strip() for cell in cells.split(",")]))
    if not table:
        raise ValueError(f"{path}: the crossing table has no rows")
    return table


def classify(name, driver, sink, port, source, destination, driver_type):
    """(kind, instance) of a crossing net, or None."""
    match = re.match(r"(.*)\.meta(_|\[|$)", sink)
    if match:
        instance = match.group(1)
        return ("gray" if instance.endswith("gray_sync") else "sync"), instance
    match = re.match(r"(.*)\.chain(_|\[|$)", sink)
    if match:
        return "reset", match.group(1)
    # A chain whose output has no other single-bit name has its last flop
    # named after that output (the reset group's cross chains).
    match = re.match(r"(.*_sync)\.reset_TRELLIS_FF", sink)
    if match and port == "LSR":
        return "reset", match.group(1)
    # The last flop of a reset chain is named after the domain reset it drives.
    match = re.match(r"(.*_sync)\.async_reset$", name)
    if match and port == "LSR":
        return "reset", match.group(1)
    match = re.match(r"(.*_cross)\.held(_|\[|$)", driver)
    if match:
        return "held", match.group(1)
    match = re.match(r"(.*\.status)\.held(_|\[|$)", driver)
    if match and sink.startswith(match.group(1) + ".word"):
        return "status word", match.group(1)
    match = re.match(r"(.*\.phy)\.gear_reset(_|$)", driver)
    if match and port == "LSR" and "$tr_io$IOL" in sink:
        return "gear reset", match.group(1)
    match = re.match(r"(.*\.lane_unit)\.", driver)
    if match and sink.startswith(match.group(1) + ".") and (source, destination) == ("rx", "dp"):
        return "buffer flags", match.group(1)
    # The sequencer's fallback weights reach a framer's ring through its load
    # multiplexer, so nextpnr names the net after a LUT of the framer.
    match = re.match(r"(gen_link\[\d+\])\.framer\.", driver)
    if match and sink.startswith(match.group(1) + ".framer.") and source == "tx" and destination.startswith("sclk"):
        return "fallback weights", match.group(1) + ".command_cross"
    match = re.match(r"(.*_fifo)\.memory", driver)
    if match and driver_type in ("TRELLIS_COMB", "TRELLIS_RAMW", "LUT RAM"):
        return "fifo data", match.group(1)
    return None


def check(report, table, absent=()):
    nets = report.get("detailed_net_timings")
    if not nets:
        return ["the report has no detailed_net_timings (nextpnr --detailed-timing-report)"], [], []
    problems = []
    crossings = []
    spreads = []
    for net in nets:
        source = domain_of(net.get("event"))
        # Every clocked term of a domain reset request is on tx_clk, but nextpnr
        # reports a request that it merged with board_reset_n or the core lock
        # as launched by no clock.
        if source is None and net.get("event") == "<async>" and re.search(r"_sync\.async_reset$", net["net"]):
            source = "tx"
        if source is None:
            continue
        for sink in net.get("endpoints", []):
            destination = domain_of(sink.get("event"))
            if destination is None or destination == source:
                continue
            least, greatest = sink["delay"]
            kind = classify(net["net"], net["driver"], sink["cell"], sink.get("port", ""), source, destination,
                            net.get("driver_type", "TRELLIS_COMB"))
            entry = dict(net=net["net"], driver=net["driver"], sink=sink["cell"], port=sink.get("port", ""),
                         source=source, destination=destination, least=least, greatest=greatest)
            if source.startswith("unknown") or destination.startswith("unknown"):
                problems.append(f"crossing {net['net']} between unknown clocks {source} -> {destination}")
                continue
            if kind is None:
                problems.append(f"unclassified crossing {source} -> {destination}: {net['driver']} -> "
                                f"{sink['cell']}.{sink['port']} ({greatest:.2f} ns)")
                continue
            entry["kind"], entry["instance"] = kind
            crossings.append(entry)

    # bounds
    period = {domain: value[1] for domain, value in CLOCKS.items()}
    toggles = {}
    status_toggles = {}
    for entry in crossings:
        if entry["kind"] == "sync" and entry["instance"].endswith(".request_sync"):
            instance = entry["instance"][: -len(".request_sync")]
            toggles[instance] = min(toggles.get(instance, 1e9), entry["least"])
        if entry["kind"] == "sync" and entry["instance"].endswith(".toggle_sync"):
            instance = entry["instance"][: -len(".toggle_sync")]
            status_toggles[instance] = min(status_toggles.get(instance, 1e9), entry["least"])
    groups = {}
    chains = {}
    for entry in crossings:
        bound_ns = period[entry["destination"]]
        if entry["kind"] == "sync" and entry["greatest"] > bound_ns:
            problems.append(f"synchronizer input {entry['net']} {entry['source']} -> {entry['destination']}: "
                            f"{entry['greatest']:.2f} ns over one destination period {bound_ns:.2f} ns")
        if entry["kind"] == "gray":
            groups.setdefault(entry["instance"], []).append(entry)
        if entry["kind"] == "reset":
            chains.setdefault((entry["net"], entry["destination"]), []).append(entry)
        if entry["kind"] in ("held", "fallback weights"):
            label = "held word" if entry["kind"] == "held" else "fallback weights"
            toggle = toggles.get(entry["instance"])
            if toggle is None:
                problems.append(f"{label} {entry['net']} of {entry['instance']}: no request toggle found")
            elif entry["greatest"] > toggle + 2 * bound_ns:
                problems.append(f"{label} {entry['net']} of {entry['instance']}: {entry['greatest']:.2f} ns, "
                                f"over the toggle's {toggle:.2f} ns plus two destination periods")
        if entry["kind"] == "status word":
            if entry["instance"] not in status_toggles:
                problems.append(f"status word {entry['net']} of {entry['instance']}: no word toggle found")
            elif entry["greatest"] > 2 * bound_ns:
                problems.append(f"status word {entry['net']} of {entry['instance']}: {entry['greatest']:.2f} ns "
                                f"over two destination periods {2 * bound_ns:.2f} ns")
        if entry["kind"] == "buffer flags":
            owners = [instance for instance in toggles
                      if instance.endswith(".close_cross") and entry["instance"].startswith(instance[: -len("close_cross")])]
            if not owners:
                problems.append(f"buffer flags {entry['net']} of {entry['instance']}: no close toggle found")
            else:
                toggle = min(toggles[instance] for instance in owners)
                if entry["greatest"] > toggle + 2 * bound_ns:
                    problems.append(f"buffer flags {entry['net']} of {entry['instance']}: {entry['greatest']:.2f} ns, "
                                    f"over the close toggle's {toggle:.2f} ns plus two destination periods")
        if entry["kind"] == "gear reset" and entry["greatest"] > 4 * period[entry["source"]]:
            problems.append(f"gear reset {entry['net']} of {entry['instance']}: {entry['greatest']:.2f} ns over "
                            f"four source periods {4 * period[entry['source']]:.2f} ns")
        if entry["kind"] == "fifo data" and entry["greatest"] > 2 * bound_ns:
            problems.append(f"FIFO read data {entry['net']} of {entry['instance']}: {entry['greatest']:.2f} ns "
                            f"over two destination periods")
    for instance, bits in groups.items():
        skew = max(bit["greatest"] for bit in bits) - min(bit["least"] for bit in bits)
        bound_ns = min(period[bits[0]["source"]], period[bits[0]["destination"]])
        if skew > bound_ns:
            problems.append(f"Gray pointer {instance}: skew {skew:.2f} ns over {bound_ns:.2f} ns")
    # nextpnr lists a request's arrival at each flop once per launching
    # clock: the tx_clk flops, and no clock for board_reset_n and the PLL
    # locks, whose paths cross the die. Only arrivals of one launch are
    # compared. The flops share the path up to the request's driver, so the
    # launches come in the same order at each of them, which pairs them.
    for (name, destination), flops in chains.items():
        arrivals = {}
        for flop in flops:
            arrivals.setdefault((flop["sink"], flop["port"]), []).append(flop)
        launches = {len(entries) for entries in arrivals.values()}
        if len(launches) != 1:
            problems.append(f"reset release {name} into {destination}: its flops have different numbers of "
                            f"launches ({', '.join(str(count) for count in sorted(launches))}), which cannot be paired")
            continue
        for launch in range(launches.pop()):
            column = [sorted(entries, key=lambda flop: (flop["greatest"], flop["least"]))[launch]
                      for entries in arrivals.values()]
            spread = max(flop["greatest"] for flop in column) - min(flop["least"] for flop in column)
            spreads.append((name, destination, launch, spread))
            if spread > period[destination]:
                problems.append(f"reset release {name} into {destination}: spread {spread:.2f} ns over one "
                                f"destination period {period[destination]:.2f} ns (launch {launch + 1})")

    # every listed crossing must be found
    for source, destination, cells in table:
        for cell in cells:
            kinds = ROUTED_CELLS.get(cell)
            if kinds is None:
                continue
            found = [entry for entry in crossings if entry["source"] == source
                     and entry["destination"] == destination and entry["kind"] in kinds]
            if (source, destination, cell) in absent:
                if found:
                    problems.append(f"crossing {source} -> {destination} ({cell}) is named absent but was found "
                                    "in the routed design")
            elif not found:
                problems.append(f"listed crossing {source} -> {destination} ({cell}) not found "
                                "in the routed design")
    listed = {(source, destination) for source, destination, _ in table}
    for entry in crossings:
        if (entry["source"], entry["destination"]) not in listed:
            problems.append(f"crossing {entry['source']} -> {entry['destination']} ({entry['instance']}) "
                            "is not listed in the crossing table")
            listed.add((entry["source"], entry["destination"]))
    return problems, crossings, spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--table", default="doc/clocks.rst")
    parser.add_argument("--list", action="store_true", help="print every crossing net")
    parser.add_argument("--absent", nargs="+", default=[], metavar="SOURCE:DESTINATION:CELL",
                        help="listed crossings that this image does not build, each of which must not be found")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        table = read_table(args.table)
    except (OSError, ValueError) as error:
        sys.exit(f"check_crossings: {error}")
    absent = set()
    for item in args.absent:
        parts = tuple(item.split(":"))
        if len(parts) != 3 or not any(row[:2] == parts[:2] and parts[2] in row[2] for row in table):
            sys.exit(f"check_crossings: --absent {item} is not a crossing of the table")
        absent.add(parts)
    problems, crossings, spreads = check(report, table, absent)
    summary = {}
    for entry in crossings:
        key = (entry["source"], entry["destination"], entry["kind"])
        least, greatest, count = summary.get(key, (1e9, 0.0, 0))
        summary[key] = (min(least, entry["least"]), max(greatest, entry["greatest"]), count + 1)
    for (source, destination, kind), (least, greatest, count) in sorted(summary.items()):
        print(f"check_crossings: {source} -> {destination} {kind}: {count} nets, {least:.2f} to {greatest:.2f} ns")
    for name, destination, launch, spread in spreads:
        print(f"check_crossings: reset release {name} into {destination}, launch {launch + 1}: "
              f"spread {spread:.2f} ns")
    if args.list:
        for entry in crossings:
            print(f"  {entry['source']} -> {entry['destination']} {entry['kind']} {entry['instance']} "
                  f"{entry['net']} {entry['least']:.2f}/{entry['greatest']:.2f}")
    for problem in problems:
        print(f"check_crossings: FAIL {problem}")
    print(f"check_crossings: {len(crossings)} crossing nets, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
