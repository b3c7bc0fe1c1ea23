#!/usr/bin/env python3
"""Check an LPF against the frozen pin and clock tables and the device's I/O database."""
import argparse
import csv
import json
import os
import re
import sys
from decimal import Decimal, InvalidOperation

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom",
             6: "left", 7: "left", 8: "bottom"}
TRUE_LVDS_BANKS = {2, 3, 6, 7}
IO_VOLTAGE = {"LVCMOS25": "2.5", "LVDS": "2.5", "LVCMOS33": "3.3"}
DIRECTIONS = {"in", "out", "inout"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "OPENDRAIN"}

NAME = r'"([^"]+)"'
LOCATE = re.compile(r"LOCATE\s+COMP\s+" + NAME + r"\s+SITE\s+" + NAME)
IOBUF = re.compile(r"IOBUF\s+PORT\s+" + NAME + r"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)")
FREQUENCY = re.compile(r"FREQUENCY\s+(PORT|NET)\s+" + NAME + r"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ")


class Problems:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)


def read_table(path, columns, problems):
    if not os.path.isfile(path):
        problems.add(f"{path}: file not found")
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            problems.add(f"{path}: missing columns {', '.join(missing)}")
            return []
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                problems.add(f"{path}:{number}: wrong number of fields")
                continue
            row["line"] = number
            rows.append(row)
    return rows


def parse_attributes(text, where, problems):
    attributes = {}
    for item in text.split():
        key, _, value = item.partition("=")
        if key not in IOBUF_KEYS or not value:
            problems.add(f"{where}: unknown IOBUF setting '{item}'")
            continue
        if key in attributes:
            problems.add(f"{where}: {key} given twice")
        attributes[key] = value
    return attributes


def parse_frequency(text, where, problems):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        problems.add(f"{where}: bad frequency '{text}'")
        return None


def read_lpf(path, problems):
    """Return the LOCATE, IOBUF and FREQUENCY statements, keyed as the tables are."""
    locates, iobufs, frequencies = {}, {}, {}
    if not os.path.isfile(path):
        problems.add(f"{path}: file not found")
        return locates, iobufs, frequencies
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Statements may span lines; each ends with a semicolon.
    pending, start = "", 0
    statements = []
    for number, raw in enumerate(lines, start=1):
        for piece in re.split(r"(;)", re.sub(r"(#|//).*", "", raw)):
            if piece == ";":
                statements.append((start, " ".join(pending.split())))
                pending = ""
            elif piece.strip():
                if not pending:
                    start = number
                pending += " " + piece
    if pending.strip():
        problems.add(f"{path}:{start}: statement without a closing semicolon: {pending.strip()}")

    for number, statement in statements:
        where = f"{path}:{number}"
        if not statement:
            problems.add(f"{where}: empty statement")
            continue
        match = LOCATE.fullmatch(statement)
        if match:
            port, site = match.groups()
            if port in locates:
                problems.add(f"{where}: second LOCATE for {port}")
            locates[port] = (site, where)
            continue
        match = IOBUF.fullmatch(statement)
        if match:
            port, settings = match.groups()
            if port in iobufs:
                problems.add(f"{where}: second IOBUF for {port}")
            iobufs[port] = (parse_attributes(settings, where, problems), where)
            continue
        match = FREQUENCY.fullmatch(statement)
        if match:
            kind, target, value = match.groups()
            key = (kind, target)
            if key in frequencies:
                problems.add(f"{where}: second FREQUENCY for {kind} {target}")
            frequencies[key] = (parse_frequency(value, where, problems), where)
            continue
        problems.add(f"{where}: cannot parse '{statement}'")
    return locates, iobufs, frequencies


def load_iodb(path, problems):
    if not os.path.isfile(path):
        problems.add(f"{path}: I/O database not found")
        return {}
    with open(path) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        problems.add(f"{path}: no package {PACKAGE}")
        return {}
    metadata = {(item["row"], item["col"], item["pio"]): item for item in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        info = metadata.get((site["row"], site["col"], site["pio"]), {})
        balls[ball] = {
            "row": site["row"], "col": site["col"], "pio": site["pio"],
            "bank": info.get("bank"), "function": info.get("function", ""),
        }
    return balls


def check_pin_table(pins, balls, problems):
    ports, used = {}, {}
    bank_voltage = {}
    for row in pins:
        where = f"pins.csv:{row['line']}"
        port, ball = row["port"], row["ball"]
        if port in ports:
            problems.add(f"{where}: port {port} listed twice")
        ports[port] = row
        if ball in used:
            problems.add(f"{where}: ball {ball} already used by {used[ball]}")
        used[ball] = port
        if row["direction"] not in DIRECTIONS:
            problems.add(f"{where}: {port} has direction '{row['direction']}'")
        if row["io_type"] not in IO_VOLTAGE:
            problems.add(f"{where}: {port} has unknown I/O standard '{row['io_type']}'")
        elif IO_VOLTAGE[row["io_type"]] != row["vccio"]:
            problems.add(f"{where}: {port} is {row['io_type']} in a {row['vccio']} V bank")

        site = balls.get(ball)
        if site is None:
            problems.add(f"{where}: {port} on ball {ball}, which {PACKAGE} does not have")
            continue
        if str(site["bank"]) != row["bank"]:
            problems.add(f"{where}: {port} ball {ball} is in bank {site['bank']}, table says {row['bank']}")
        if BANK_SIDE.get(site["bank"]) != row["side"]:
            problems.add(f"{where}: {port} bank {site['bank']} is on the {BANK_SIDE.get(site['bank'])} side, "
                         f"table says {row['side']}")
        if site["pio"] != row["pio"]:
            problems.add(f"{where}: {port} ball {ball} is PIO {site['pio']}, table says {row['pio']}")
        if site["function"] != row["function"]:
            problems.add(f"{where}: {port} ball {ball} has function '{site['function']}', "
                         f"table says '{row['function']}'")
        previous = bank_voltage.setdefault(site["bank"], (row["vccio"], port))
        if previous[0] != row["vccio"]:
            problems.add(f"{where}: {port} needs {row['vccio']} V in bank {site['bank']}, "
                         f"{previous[1]} needs {previous[0]} V")

        if row["io_type"] == "LVDS":
            if site["bank"] not in TRUE_LVDS_BANKS:
                problems.add(f"{where}: {port} is LVDS in bank {site['bank']}, which has no true LVDS")
            if site["pio"] != "A":
                problems.add(f"{where}: {port} is LVDS on ball {ball}, a {site['pio']} pin, not an A pin")
            mates = [name for name, other in balls.items()
                     if (other["row"], other["col"], other["pio"]) == (site["row"], site["col"], "B")]
            if mates != [row["pair_ball"]]:
                problems.add(f"{where}: {port} pair mate of {ball} is {'/'.join(mates) or 'none'}, "
                             f"table says '{row['pair_ball']}'")
            else:
                owners = [other["port"] for other in pins if other["ball"] == row["pair_ball"]]
                if owners:
                    problems.add(f"{where}: {port} pair mate {row['pair_ball']} is taken by {owners[0]}")
        elif row["pair_ball"]:
            problems.add(f"{where}: single-ended {port} has a pair mate {row['pair_ball']}")
    return ports


def check_clock_table(clocks, ports, balls, problems):
    for row in clocks:
        where = f"clocks.csv:{row['line']}"
        if parse_frequency(row["frequency_mhz"], where, problems) is None:
            continue
        if row["target_kind"] not in ("port", "net"):
            problems.add(f"{where}: target kind '{row['target_kind']}' is neither port nor net")
        if row["target_kind"] != "port":
            continue
        port = ports.get(row["target"])
        if port is None:
            problems.add(f"{where}: clock port {row['target']} is not in the pin table")
            continue
        if port["direction"] != "in":
            problems.add(f"{where}: clock port {row['target']} is not an input")
        function = balls.get(port["ball"], {}).get("function", "")
        if not re.fullmatch(r"PCLKT\d_\d|[UL][LR]C_GPLL\dT_IN", function):
            problems.add(f"{where}: clock port {row['target']} on ball {port['ball']} "
                         f"is not a PCLK or PLL input pin (function '{function}')")


def compare(kind, expected, actual, describe, problems):
    for key in sorted(expected.keys() - actual.keys()):
        problems.add(f"{kind} {describe(key)}: missing from the LPF (table: {expected[key]})")
    for key in sorted(actual.keys() - expected.keys()):
        problems.add(f"{actual[key][1]}: {kind} {describe(key)} is not in the tables")
    for key in sorted(expected.keys() & actual.keys()):
        value, where = actual[key]
        if value != expected[key]:
            problems.add(f"{where}: {kind} {describe(key)} is {value}, table says {expected[key]}")


def format_settings(settings):
    return " ".join(f"{key}={settings[key]}" for key in sorted(settings))


def check_lpf(path, pins, clocks, problems):
    locates, iobufs, frequencies = read_lpf(path, problems)

    expected_locates = {row["port"]: row["ball"] for row in pins}
    compare("LOCATE", expected_locates, {port: (site, where) for port, (site, where) in locates.items()},
            lambda key: key, problems)

    expected_iobufs = {}
    for row in pins:
        settings = parse_attributes(row["iobuf"], f"pins.csv:{row['line']}", problems)
        settings["IO_TYPE"] = row["io_type"]
        expected_iobufs[row["port"]] = format_settings(settings)
    actual_iobufs = {port: (format_settings(settings), where) for port, (settings, where) in iobufs.items()}
    compare("IOBUF", expected_iobufs, actual_iobufs, lambda key: key, problems)

    expected_frequencies = {}
    for row in clocks:
        value = parse_frequency(row["frequency_mhz"], f"clocks.csv:{row['line']}", problems)
        expected_frequencies[(row["target_kind"].upper(), row["target"])] = value
    compare("FREQUENCY", expected_frequencies, frequencies, lambda key: f"{key[0]} {key[1]}", problems)


def check_nextpnr_log(path, pins, clocks, balls, problems):
    """Confirm that nextpnr applied every constraint and found nothing to override."""
    if not os.path.isfile(path):
        problems.add(f"{path}: nextpnr log not found")
        return
    with open(path, errors="replace") as handle:
        text = handle.read()
    if "Info: Packing IOs.." not in text:
        problems.add(f"{path}: the log does not reach I/O packing")

    for pattern, meaning in (
            (r"does not exist in design", "a constraint names something that is not in the design"),
            (r"Overriding derived constraint", "an LPF frequency disagrees with the PLL settings"),
            (r"out of legal range", "a PLL VCO is out of range"),
            (r"^ERROR", "nextpnr reported an error")):
        for line in re.findall(r"^.*" + pattern + r".*$", text, re.MULTILINE):
            problems.add(f"{path}: {meaning}: {line.strip()}")

    for row in clocks:
        value = Decimal(row["frequency_mhz"])
        line = f"constraining clock net '{row['target']}' to {value:.2f} MHz"
        if line not in text:
            problems.add(f"{path}: no line \"{line}\"")

    for row in pins:
        site = balls.get(row["ball"])
        if site is None:
            continue
        bel = f"X{site['col']}/Y{site['row']}/PIO{site['pio']}"
        line = f"pin '{row['port']}$tr_io' constrained to Bel '{bel}'"
        if line not in text:
            problems.add(f"{path}: no line \"{line}\"")


def netlist_ports(path, problems):
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    tops = [module for module in modules.values() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        problems.add(f"{path}: expected one top module, found {len(tops)}")
        return {}
    ports = {}
    for name, port in tops[0]["ports"].items():
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = direction
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + (width - 1 - index if port.get("upto") else index)
            ports[f"{name}[{bit}]"] = direction
    return ports


def check_netlist(path, pins, problems):
    """Every top-level port of the synthesized design must be a table row, and the reverse."""
    if not os.path.isfile(path):
        problems.add(f"{path}: netlist not found")
        return
    ports = netlist_ports(path, problems)
    table = {row["port"]: row["direction"] for row in pins}
    for port in sorted(ports.keys() - table.keys()):
        problems.add(f"{path}: top-level port {port} has no row in the pin table")
    for port in sorted(table.keys() - ports.keys()):
        problems.add(f"{path}: pin table port {port} is not a top-level port")
    for port in sorted(ports.keys() & table.keys()):
        if ports[port] != table[port]:
            problems.add(f"{path}: port {port} is {ports[port]} in the netlist, {table[port]} in the table")


EDGE_PLL_CORNER = {7: "UL", 6: "LL", 2: "UR", 3: "LR"}
PLL_TO_ECLKSYNC = re.compile(r"(JCLKOP_PLL|G_J[UL][LR]CPLL\dCLKOP|J?ECLKI\d|ECLKI_ECLKSYNC\d)")
EDGE_TREE = re.compile(r"(J?ECLK\d|SYNCECLK\d|JECLKO_ECLKSYNC\d|ECLKA(_IOLOGIC)?|ECLKB(_IOLOGIC)?|CLKI_CLKDIV\d|CLKI\d)")
PIN_TO_CLOCK = re.compile(r"(JPADDI[A-D]_PIO|JPADDI|JINCK|G_JPCLKT\d+|G_[LRTB]DCC\d+CLKI|G_CLKI_[LRTB]DCC\d+"
                          r"|JREFCLK\d_\d|REFCLK\d|CLK\d_PLLREFCS|PLLCSOUT_PLLREFCS|CLKI_PLL)")


def routed_wires(net):
    routing = net.get("attributes", {}).get("ROUTING", "")
    return [wire for wire in routing.split(";")[0::3] if wire.strip()]


def check_dedicated(path, name, wires, allowed, problems):
    if not wires:
        problems.add(f"{path}: net {name} has no routing")
    general = [wire for wire in wires if not allowed.fullmatch(wire.split("/")[-1])]
    if general:
        problems.add(f"{path}: net {name} uses {len(general)} general routing wire(s), "
                     f"first {general[0]}, instead of dedicated clock wires")


def check_routed(path, clocks, problems):
    """Edge clocks must run PLL -> ECLKSYNCB -> edge tree, and clock pins straight to their PLL or DCC."""
    if not os.path.isfile(path):
        problems.add(f"{path}: routed netlist not found")
        return
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        problems.add(f"{path}: expected one module, found {len(modules)}")
        return
    module = next(iter(modules.values()))
    nets = {}
    for name, net in module["netnames"].items():
        if len(net["bits"]) == 1 and ("ROUTING" in net.get("attributes", {}) or net["bits"][0] not in nets):
            nets[net["bits"][0]] = (name, net)
    cells = module["cells"].values()

    def cell_on(port, bit, kind):
        return [cell for cell in cells if cell["type"] == kind and cell["connections"].get(port) == [bit]]

    for row in clocks:
        where = f"clocks.csv:{row['line']}"
        if row["edge_bank"]:
            bank = int(row["edge_bank"])
            named = [net for net in module["netnames"].items() if net[0] == row["target"]]
            if not named:
                problems.add(f"{path}: {where}: no net {row['target']}")
                continue
            bit = named[0][1]["bits"][0]
            syncs = cell_on("ECLKO", bit, "ECLKSYNCB")
            if len(syncs) != 1:
                problems.add(f"{path}: {row['target']} is not driven by one ECLKSYNCB")
                continue
            sync = syncs[0]
            if not sync["attributes"].get("NEXTPNR_BEL", "").endswith(f"_BK{bank}"):
                problems.add(f"{path}: ECLKSYNCB of {row['target']} is at "
                             f"{sync['attributes'].get('NEXTPNR_BEL')}, not in bank {bank}")
            source = sync["connections"]["ECLKI"][0]
            plls = cell_on("CLKOP", source, "EHXPLLL")
            corner = EDGE_PLL_CORNER.get(bank)
            if len(plls) != 1:
                problems.add(f"{path}: ECLKSYNCB of {row['target']} is not fed by a PLL CLKOP")
            elif not plls[0]["attributes"].get("NEXTPNR_BEL", "").endswith(f"EHXPLL_{corner}"):
                problems.add(f"{path}: PLL of {row['target']} is at {plls[0]['attributes'].get('NEXTPNR_BEL')}, "
                             f"not at the {corner} corner next to bank {bank}")
            if source in nets:
                check_dedicated(path, nets[source][0], routed_wires(nets[source][1]), PLL_TO_ECLKSYNC, problems)
            check_dedicated(path, row["target"], routed_wires(nets[bit][1]), EDGE_TREE, problems)
            for buffer in cell_on("ECLKI", bit, "TRELLIS_ECLKBUF"):
                tree = buffer["connections"]["ECLKO"][0]
                check_dedicated(path, nets[tree][0], routed_wires(nets[tree][1]), EDGE_TREE, problems)
        elif row["target_kind"] == "port":
            name = f"{row['target']}$TRELLIS_IO_IN"
            found = [net for net_name, net in module["netnames"].items() if net_name == name]
            if not found:
                problems.add(f"{path}: no net {name}")
                continue
            check_dedicated(path, name, routed_wires(found[0]), PIN_TO_CLOCK, problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--pins", default=os.path.join(REPO, "constraints", "pins.csv"))
    parser.add_argument("--clocks", default=os.path.join(REPO, "constraints", "clocks.csv"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--nextpnr-log", help="also check that this nextpnr run applied the tables")
    parser.add_argument("--netlist", help="also check the top-level ports of this Yosys JSON netlist")
    parser.add_argument("--routed", help="also check the clock routing of this nextpnr JSON output")
    args = parser.parse_args()

    problems = Problems()
    pins = read_table(args.pins, ["port", "direction", "ball", "bank", "side", "pio", "function",
                                  "io_type", "pair_ball", "vccio", "iobuf"], problems)
    clocks = read_table(args.clocks, ["clock", "frequency_mhz", "source", "target_kind", "target", "edge_bank"],
                        problems)
    balls = load_iodb(args.iodb, problems)
    if not pins or not clocks or not balls:
        problems.add("nothing to check against")
    else:
        ports = check_pin_table(pins, balls, problems)
        check_clock_table(clocks, ports, balls, problems)
        check_lpf(args.lpf, pins, clocks, problems)
        if args.nextpnr_log:
            check_nextpnr_log(args.nextpnr_log, pins, clocks, balls, problems)
        if args.netlist:
            check_netlist(args.netlist, pins, problems)
        if args.routed:
            check_routed(args.routed, clocks, problems)

    if problems.messages:
        for message in problems.messages:
            print(f"check_constraints: {message}", file=sys.stderr)
        print(f"check_constraints: FAIL, {len(problems.messages)} problem(s) in {args.lpf}", file=sys.stderr)
        sys.exit(1)
    checked = f"{len(pins)} ports, {len(clocks)} clocks"
    if args.nextpnr_log:
        checked += f", nextpnr log {args.nextpnr_log}"
    if args.netlist:
        checked += f", netlist {args.netlist}"
    if args.routed:
        checked += f", routing {args.routed}"
    print(f"check_constraints: PASS, {args.lpf} matches the tables ({checked})")


if __name__ == "__main__":
    main()
