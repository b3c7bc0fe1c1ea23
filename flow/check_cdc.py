#!/usr/bin/env python3
"""Clock crossings of the synthesized netlist, those through logic included.

    flow/check_cdc.py NETLIST [--table doc/clocks.rst] [--list]

nextpnr gives each net one launching clock, so a foreign word that meets
local logic before its first flop shows in the routed report as a local
path. Here every data, enable and reset pin of a sequential cell is traced
back through the combinational cells to the cells that launch it.
"""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CLOCKS, read_table  # noqa: E402

CLOCK_NETS = {net: domain for domain, (net, _) in CLOCKS.items()}

# Crossings through logic that the design accepts. Each needs its reason, its
# source and sink cells (regular expressions on cell or output net names) and
# at least one crossing that it covers.
EXCEPTIONS = [
    {
        "source": "tx", "destination": side, "name": "fallback weights",
        "sources": r"^sequencer\.fallback_weights",
        "sinks": rf"^gen_link\[{link}\]\.framer\.",
        "reason": "the sequencer's copy stays still from before the command is offered until the "
                  "acknowledge is back, and the framer loads it into its ring through the ring's "
                  "load LUTs (doc/clocks.rst, Clock crossings)",
    }
    for link, side in ((0, "sclk_left"), (1, "sclk_right"))
]

# kinds that show each library cell of the crossing table in the netlist
NETLIST_CELLS = {
    "sync_bits": ("sync", "gray"),
    "pulse_cross": ("sync",),
    "handshake_cross": ("held", "sync"),
    "dc_fifo": ("gray", "fifo data"),
    "reset_sync": ("reset",),
    "status_receiver": ("status word",),
    "candidate_store": ("buffer flags",),
    "link_phy": ("gear reset",),
    "ram_sdp": ("dual-clock EBR",),
    "link_sequencer": ("exception",),
    "link_framer": ("exception",),
}

# A word from one of these sources is stable by its crossing's protocol
# whenever the destination uses it, so it may pass local logic first.
PROTECTED = ("held", "status word", "fifo data", "buffer flags", "gear reset")

DUAL_CLOCK_EBR = re.compile(r"\.(bypassed|unchecked)\.memory\.\d+\.\d+$|\.gen_block\[\d+\]\.block$")

COMBINATIONAL = {"LUT4", "CCU2C", "DCCA", "$_TBUF_", "PFUMX", "L6MUX21"}
NO_DATA_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCSC", "USRMCLK", "$scopeinfo"}
DDR_CELLS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "IDDR71B", "ODDR71B", "OSHX2A", "ISHX2A"}


class Netlist:
    """Driver, launch and sink maps of a flattened yosys JSON netlist."""

    def __init__(self, data):
        modules = data.get("modules", {})
        tops = [module for module in modules.values() if int(module.get("attributes", {}).get("top", "0"), 2)]
        if len(tops) != 1:
            raise ValueError(f"expected one top module, found {len(tops)}")
        self.top = tops[0]
        self.cells = self.top.get("cells", {})
        self.names = collections.defaultdict(list)
        for name, net in self.top.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.comb = {}       # output bit -> input bits
        self.launch = {}     # output bit -> (cell, domain)
        self.read_address = {}   # LUT RAM read data bit -> its read address bits
        self.sinks = []      # (cell, port, bit, domain)
        self.ebr_ports = []  # (cell, write domain, read domain)
        self.unmapped = collections.Counter()
        self.unknown = collections.Counter()
        for name, cell in self.cells.items():
            self._add(name, cell)
        for port_name, port in self.top.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if bit not in self.comb and bit not in self.launch:
                        self.launch[bit] = (port_name, "external")
        self._domains = {}

    def name(self, bit):
        """Shortest name of a net bit."""
        return min(self.names[bit], key=len) if bit in self.names else str(bit)

    def clock_domain(self, bit):
        for label in self.names.get(bit, []):
            if label in CLOCK_NETS:
                return CLOCK_NETS[label]
        self.unmapped[self.name(bit)] += 1
        return "unmapped:" + self.name(bit)

    def _add(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        parameters = cell.get("parameters", {})

        def bits(port):
            return [bit for bit in connections.get(port, []) if not isinstance(bit, str)]

        def outputs():
            return [bit for port, value in connections.items() if directions.get(port) == "output"
                    for bit in value if not isinstance(bit, str)]

        if kind == "LUT4":
            table = [int(value) for value in reversed(parameters["INIT"])]
            used = [bits(pin) for index, pin in enumerate("ABCD")
                    if any(table[row] != table[row | 1 << index] for row in range(16) if not row & 1 << index)]
            self.comb[connections["Z"][0]] = [bit for group in used for bit in group]
        elif kind == "CCU2C":
            low = [bit for pin in ("A0", "B0", "C0", "D0", "CIN") for bit in bits(pin)]
            high = [bit for pin in ("A1", "B1", "C1", "D1") for bit in bits(pin)]
            for pin, inputs in (("S0", low), ("S1", low + high), ("COUT", low + high)):
                for bit in bits(pin):
                    self.comb[bit] = inputs
        elif kind in COMBINATIONAL:
            inputs = [bit for port, value in connections.items() if directions.get(port) == "input"
                      for bit in value if not isinstance(bit, str)]
            for bit in outputs():
                self.comb[bit] = inputs
        elif kind == "TRELLIS_FF":
            domain = self.clock_domain(connections["CLK"][0])
            for bit in bits("Q"):
                self.launch[bit] = (name, domain)
            for port in ("DI", "M", "CE", "LSR"):
                for bit in bits(port):
                    self.sinks.append((name, port, bit, domain))
        elif kind == "TRELLIS_DPR16X4":
            # read data is launched by the write clock and follows the read address
            domain = self.clock_domain(connections["WCK"][0])
            for bit in bits("DO"):
                self.launch[bit] = (name, domain)
                self.read_address[bit] = bits("RAD")
            for port in ("DI", "WAD", "WRE"):
                for bit in bits(port):
                    self.sinks.append((name, port, bit, domain))
        elif kind == "DP16KD":
            self._add_ebr(name, connections, parameters)
        elif kind in ("MULT18X18D", "ALU54B"):
            clocks = sorted({value for key, value in parameters.items()
                             if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"})
            inputs = [(port, bit) for port, value in connections.items()
                      if directions.get(port) == "input" and not port.startswith("CLK")
                      for bit in value if not isinstance(bit, str)]
            if not clocks:
                for bit in outputs():
                    self.comb[bit] = [item for _, item in inputs]
                return
            domains = {self.clock_domain(connections[clock][0]) for clock in clocks}
            if len(domains) != 1:
                self.unknown[f"{kind} with registers on several clocks ({name})"] += 1
                return
            domain = domains.pop()
            for bit in outputs():
                self.launch[bit] = (name, domain)
            for port, bit in inputs:
                self.sinks.append((name, port, bit, domain))
        elif kind in DDR_CELLS:
            domain = self.clock_domain(connections["SCLK"][0])
            for bit in outputs():
                self.launch[bit] = (name, domain)
            for port, value in connections.items():
                if directions.get(port) == "input" and port not in ("SCLK", "ECLK"):
                    for bit in value:
                        if not isinstance(bit, str):
                            self.sinks.append((name, port, bit, domain))
        elif kind in NO_DATA_CELLS:
            # PLL lock and clock outputs have no data domain
            for bit in outputs():
                self.launch[bit] = (name, "external")
        else:
            self.unknown[kind] += 1

    def _add_ebr(self, name, connections, parameters):
        # With DATA_WIDTH_A = 36 the block is a pseudo dual-port RAM that
        # writes on port A (DIA and DIB) and reads on port B (DOA and DOB).
        wide = int(parameters.get("DATA_WIDTH_A", "0"), 2) == 36
        domains = {}
        for side in "AB":
            enable = connections.get("CE" + side, ["0"])[0]
            domains[side] = None if enable == "0" else self.clock_domain(connections["CLK" + side][0])
        writes = set()
        for port, value in connections.items():
            if port.startswith("CLK"):
                continue
            side = port[2] if port[:2] in ("AD", "DI", "DO", "CS", "WE", "CE") else port[-1]
            if wide and port.startswith("DIB"):
                side = "A"
            if wide and port.startswith("DO"):
                side = "B"
            domain = domains.get(side)
            for bit in value:
                if isinstance(bit, str):
                    if port.startswith("WE") and bit == "1" and domain:
                        writes.add(side)
                    continue
                if port.startswith("DO"):
                    self.launch[bit] = (name, domain or "unused port")
                elif domain:
                    self.sinks.append((name, port, bit, domain))
                    if port.startswith("WE"):
                        writes.add(side)
        for side in sorted(writes):
            read = "B" if wide else ("B" if side == "A" else "A")
            if domains.get(read) and domains[read] != domains[side]:
                self.ebr_ports.append((name, domains[side], domains[read]))

    def domains(self, bit):
        """Launching domains of a net bit, through combinational cells."""
        memo = self._domains
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.launch:
                inputs = self.read_address.get(current, [])
                own = {self.launch[current][1]}
            else:
                inputs = self.comb.get(current, [])
                own = set()
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            for item in inputs:
                own |= memo[item]
            memo[current] = frozenset(own)
            stack.pop()
        return memo[bit]

    def direct_source(self, bit, local):
        """The launching output that drives a bit through buffers only, or None."""
        while bit in self.comb and len(self.comb[bit]) == 1:
            bit = self.comb[bit][0]
        if bit not in self.launch:
            return None
        for address in self.read_address.get(bit, []):
            if self.domains(address) - {local, "external"}:
                return None
        return bit

    def foreign_sources(self, bit, foreign):
        """Launching outputs of the foreign domains in the cone of a bit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.launch:
                if self.launch[current][1] in foreign:
                    found.add(current)
                stack.extend(item for item in self.read_address.get(current, []) if self.domains(item) & foreign)
                continue
            stack.extend(item for item in self.comb.get(current, []) if self.domains(item) & foreign)
        return found

    def path(self, bit, source):
        """Cells between a launching output and a bit, nearest the source first."""
        later = {bit: None}
        queue = collections.deque([bit])
        while queue and source not in later:
            current = queue.popleft()
            for item in self.comb.get(current, []) + self.read_address.get(current, []):
                if item not in later:
                    later[item] = current
                    queue.append(item)
        cells = []
        current = later.get(source)
        while current is not None:
            name = self.driver_name(current)
            if not cells or cells[-1] != name:
                cells.append(name)
            current = later[current]
        return cells

    def driver_name(self, bit):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for name, cell in self.cells.items():
                for port, value in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port) == "output":
                        for item in value:
                            self._drivers[item] = name
        return self._drivers.get(bit, self.name(bit))

    def labels(self, cell_name):
        """Cell name and the names of its outputs, for matching."""
        cell = self.cells.get(cell_name)
        labels = [cell_name]
        if cell:
            for port, value in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in value:
                        labels.extend(self.names.get(bit, []))
        return labels

    def register(self, cell_name):
        """Readable register name of a cell: its tidiest output name."""
        if self.cells.get(cell_name, {}).get("type") in ("TRELLIS_DPR16X4", "DP16KD"):
            return re.sub(r"\.\d+\.\d+$", "", cell_name)
        labels = self.labels(cell_name)
        tidy = [label for label in labels[1:] if not re.search(r"\$|_TRELLIS_FF|_LUT4|_CCU2C|_DO\d*\[", label)]
        if tidy:
            return min(tidy, key=len)
        # ABC names a flop without a name of its own after the nets around it
        return re.sub(r"_(TRELLIS_FF|LUT4|CCU2C).*$", "", cell_name)

    def source_line(self, cell_name):
        """' (file:line)' of the RTL that made a cell, or nothing."""
        cell = self.cells.get(cell_name, {})
        places = [place for place in cell.get("attributes", {}).get("src", "").split("|") if place.startswith("rtl/")]
        if not places:
            return ""
        file_name, line = places[-1].split(":")[:2]
        return f" ({file_name}:{line.split('.')[0]})"


def reset_chains(netlist):
    """reset_sync instance of every flop of a reset chain, the last flop included."""
    members = {}
    heads = {}
    for name, cell in netlist.cells.items():
        match = re.match(r"(.*_sync)\.chain(_|\[|$)", name)
        if match and cell["type"] == "TRELLIS_FF":
            members[name] = match.group(1)
            heads[(cell["connections"]["CLK"][0], cell["connections"].get("LSR", ["0"])[0])] = match.group(1)
    # Synthesis names the last flop after the reset it drives. It shares
    # the clock and set net of the chain and takes its D from a chain flop.
    chain_outputs = {netlist.cells[name]["connections"]["Q"][0] for name in members}
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF" or name in members:
            continue
        key = (cell["connections"]["CLK"][0], cell["connections"].get("LSR", ["0"])[0])
        data = cell["connections"].get("DI", ["0"])[0]
        if key in heads and data in chain_outputs and cell["parameters"].get("SRMODE") == "ASYNC":
            members[name] = heads[key]
    return members


def classify(netlist, sink, port, source, local, foreign_domain, chains, direct):
    """(kind, instance) of one foreign launch into a sink, or None."""
    sink_cell = netlist.cells[sink]
    source_labels = netlist.labels(source)
    if port in ("DI", "M") and direct:
        match = re.match(r"(.*)\.meta(_|\[|$)", sink)
        if match:
            return ("gray" if match.group(1).endswith("gray_sync") else "sync"), match.group(1)
    if port == "LSR" and sink in chains:
        return "reset", chains[sink]
    for label in source_labels:
        match = re.match(r"(.*_cross)\.held(_|\[|$)", label)
        if match:
            return "held", match.group(1)
        match = re.match(r"(.*\.status)\.held(_|\[|$)", label)
        if match and sink.startswith(match.group(1) + ".word"):
            return "status word", match.group(1)
        match = re.match(r"(.*\.phy)\.gear_reset(_|$)", label)
        if match and sink_cell["type"] == "ODDRX2F" and port == "RST":
            return "gear reset", match.group(1)
        match = re.match(r"(.*\.lane_unit)\.candidates\.flags(_|\[|$)", label)
        if match and sink.startswith(match.group(1) + ".") and (foreign_domain, local) == ("rx", "dp"):
            return "buffer flags", match.group(1)
    match = re.match(r"(.*_fifo)\.memory", source)
    if match and netlist.cells[source]["type"] == "TRELLIS_DPR16X4":
        return "fifo data", match.group(1)
    return None


def matches(pattern, labels):
    return any(re.search(pattern, label) for label in labels)


def check(data, table, exceptions=EXCEPTIONS):
    """Problems and classified crossings of a netlist."""
    netlist = Netlist(data)
    problems = []
    for kind, count in sorted(netlist.unknown.items()):
        problems.append(f"cell type {kind} ({count} cells) has no rule")
    for net, count in sorted(netlist.unmapped.items()):
        problems.append(f"clock net {net} ({count} clock pins) maps to no domain")
    if not netlist.sinks:
        problems.append("no sequential cell found")
    chains = reset_chains(netlist)

    crossings = []
    failures = collections.OrderedDict()
    used = [0] * len(exceptions)
    for sink, port, bit, local in netlist.sinks:
        foreign = netlist.domains(bit) - {local, "external"}
        if not foreign:
            continue
        if "unused port" in foreign:
            problems.append(f"{sink}.{port} takes read data of an EBR port whose clock enable is tied low")
            continue
        if any(domain.startswith("unmapped") for domain in foreign | {local}):
            continue
        direct = netlist.direct_source(bit, local)
        sources = {direct} if direct is not None and netlist.launch[direct][1] in foreign \
            else netlist.foreign_sources(bit, foreign)
        through = direct is None or netlist.launch[direct][1] not in foreign
        kinds = {}
        for source_bit in sources:
            source, domain = netlist.launch[source_bit]
            kinds[source_bit] = classify(netlist, sink, port, source, local, domain, chains, not through)
        covered = all(kind is not None and (not through or kind[0] in PROTECTED or kind[0] == "reset")
                      for kind in kinds.values())
        if covered:
            for source_bit, kind in kinds.items():
                crossings.append(dict(source=netlist.launch[source_bit][1], destination=local, kind=kind[0],
                                      instance=kind[1], pin=(sink, port, bit), through=through))
            continue
        loose = [source_bit for source_bit, kind in kinds.items()
                 if kind is None or (through and kind[0] not in PROTECTED and kind[0] != "reset")]
        exception = None
        for index, entry in enumerate(exceptions):
            if entry["destination"] == local and matches(entry["sinks"], netlist.labels(sink)) and all(
                    netlist.launch[source_bit][1] == entry["source"]
                    and matches(entry["sources"], netlist.labels(netlist.launch[source_bit][0]))
                    for source_bit in loose):
                exception = index
                break
        if exception is not None:
            used[exception] += 1
            entry = exceptions[exception]
            crossings.append(dict(source=entry["source"], destination=local, kind="exception",
                                  instance=entry["name"], pin=(sink, port, bit), through=through))
            continue
        for source_bit in loose:
            source, domain = netlist.launch[source_bit]
            what = "crossing through logic" if through else "unclassified crossing"
            key = (what, domain, local, re.sub(r"\[\d+\]", "[]", netlist.register(source)),
                   re.sub(r"\[\d+\]", "[]", netlist.register(sink)), port)
            group = failures.setdefault(key, dict(pins=set(), example=(source_bit, bit, source, sink)))
            group["pins"].add((sink, port, bit))

    for (what, domain, local, source, sink, port), group in failures.items():
        source_bit, bit, source_cell, sink_cell = group["example"]
        path = netlist.path(bit, source_bit)
        text = f"{what} {domain} -> {local}: {source}{netlist.source_line(source_cell)}"
        addresses = set()
        for address in netlist.read_address.get(source_bit, []):
            addresses |= netlist.domains(address) - {domain, "external"}
        if addresses:
            text += f", LUT RAM read with an address from {', '.join(sorted(addresses))},"
        text += f" into {sink}.{port}{netlist.source_line(sink_cell)}, {len(group['pins'])} sink pins"
        if path:
            text += "; path " + " -> ".join([source_cell] + path + [f"{sink_cell}.{port}"])
        problems.append(text)
    for index, entry in enumerate(exceptions):
        if not used[index]:
            problems.append(f"exception {entry['name']} {entry['source']} -> {entry['destination']} "
                            "covers no crossing of the netlist")

    for cell, write, read in netlist.ebr_ports:
        if DUAL_CLOCK_EBR.search(cell):
            crossings.append(dict(source=write, destination=read, kind="dual-clock EBR", instance=cell,
                                  pin=(cell, "", None), through=False))
        else:
            problems.append(f"EBR {cell} writes on {write} and reads on {read} but is no ram_sdp or ebr_sdp")

    # against the crossing table
    listed = {(source, destination) for source, destination, _ in table}
    reported = set()
    for entry in crossings:
        pair = (entry["source"], entry["destination"])
        if pair not in listed and pair not in reported:
            problems.append(f"crossing {pair[0]} -> {pair[1]} ({entry['kind']}, {entry['instance']}) "
                            "is not listed in the crossing table")
            reported.add(pair)
    for source, destination, cells in table:
        for cell in cells:
            kinds = NETLIST_CELLS.get(cell)
            if kinds and not any(entry["source"] == source and entry["destination"] == destination
                                 and entry["kind"] in kinds for entry in crossings):
                problems.append(f"listed crossing {source} -> {destination} ({cell}) not found in the netlist")
    return problems, crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", default="doc/clocks.rst")
    parser.add_argument("--list", action="store_true", help="print every crossing instance")
    args = parser.parse_args()
    try:
        data = json.load(open(args.netlist))
        table = read_table(args.table)
        problems, crossings = check(data, table)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"check_cdc: {error}")

    pins = collections.defaultdict(set)
    through = collections.defaultdict(set)
    instances = collections.defaultdict(lambda: collections.defaultdict(set))
    for entry in crossings:
        key = (entry["source"], entry["destination"], entry["kind"])
        pins[key].add(entry["pin"])
        if entry["through"]:
            through[key].add(entry["pin"])
        instances[key][entry["instance"]].add(entry["pin"])
    for key in sorted(pins):
        source, destination, kind = key
        unit = "blocks" if kind == "dual-clock EBR" else "sink pins"
        text = f"check_cdc: {source} -> {destination} {kind}: {len(pins[key])} {unit}"
        if through[key]:
            text += f", {len(through[key])} through logic"
        print(text)
        if args.list:
            for instance, members in sorted(instances[key].items()):
                print(f"  {instance}: {len(members)}")
    for problem in problems:
        print(f"check_cdc: FAIL {problem}")
    print(f"check_cdc: {len({entry['pin'] for entry in crossings})} crossing pins and blocks, "
          f"{len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
