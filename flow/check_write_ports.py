#!/usr/bin/env python3
"""Asynchronously reset flip-flops behind the write ports of the netlist's block and LUT RAMs.

An asynchronous reset reaches its flip-flops at different times and unrelated
to the write clock. A flip-flop that takes it and feeds a write address, write
data or a block select can therefore change a write in flight, or start one at
a partly cleared address. Only flip-flops whose reset value on its own stops
the write may take the reset. A memory is excepted only where the reset in its
cones discards its whole contents, and every exception must excuse a memory.
"""
import argparse
import collections
import itertools
import json
import re
import sys

# (memory instance, root resets, reason); * matches any text
LANE = "gen_lanes.lanes.lanes[*].lane_unit."
SELECTOR = "gen_lanes.lanes.selectors[*].selector_unit.selector."
LANE_RESETS = ("dp_reset", "sel_reset")

EXCEPTIONS = (
    # receive side
    ("ethernet.frames.ring", ("rx_reset",), "an rx reset drops the ring"),
    ("ethernet.frames.descriptors", ("rx_reset",), "the ring's frame list, dropped with the ring"),
    ("ethernet.parser.queue", ("rx_reset",), "an rx reset clears the parser and its queued register words"),
    ("ethernet.register_fifo.memory", ("rx_reset",), "a register frame in the crossing is discarded on both sides"),

    # register bridge and decision builder
    ("ethernet.bridge.base_for_read", ("tx_reset",), "counter bases read zero until the sweep rewrites them"),
    ("ethernet.bridge.base_for_sweep", ("tx_reset",), "counter bases read zero until the sweep rewrites them"),
    ("ethernet.bridge.fallback_copy", ("tx_reset",), "FALLBACK returns to zero, the written mask hides old words"),
    ("ethernet.bridge.copy_table[*].entries", ("tx_reset",), "FALLBACK returns to zero, the written mask hides old words"),
    ("ethernet.bridge.response_buffer[*].storage.storage", ("tx_reset",),
     "a tx reset clears the bridge and the register frame in it"),
    ("ethernet.decisions.records.storage", ("tx_reset",), "a tx reset clears the decision builder's areas"),

    # lanes, lost whole at a lane reset
    ("gen_lanes.lanes.decision_fifo.memory", LANE_RESETS, "records of lost slots and a cut record are dropped"),
    (LANE + "group_fifo.memory", LANE_RESETS, "groups of lost slots, both sides are reset"),
    (LANE + "setting_*", LANE_RESETS, "per-problem settings, written again as each problem is issued"),
    (LANE + "matrices.floor", LANE_RESETS, "floors of the finished halves, dropped with them"),
    (LANE + "rebuild.coefficient_row", LANE_RESETS, "rebuild working row"),
    (LANE + "correlation.row_bank[*].row_word", LANE_RESETS, "correlation working row"),
    (LANE + "solver.beta", LANE_RESETS, "solver working memory"),
    (LANE + "solver.candidate", LANE_RESETS, "solver working memory"),
    (LANE + "solver.compact", LANE_RESETS, "solver working memory"),
    (LANE + "solver.exponent", LANE_RESETS, "solver working memory"),
    (LANE + "solver.queue", LANE_RESETS, "solver working memory"),
    (LANE + "solver.root.queue", LANE_RESETS, "solver working memory"),
    (LANE + "solver.root_*", LANE_RESETS, "solver working memory"),
    (LANE + "solver.work_*", LANE_RESETS, "solver working memory"),
    (SELECTOR + "factor_store", LANE_RESETS, "selector working memory"),
    (SELECTOR + "group_fifo", LANE_RESETS, "selector working memory"),
    (SELECTOR + "info_ram", LANE_RESETS, "selector working memory"),
    (SELECTOR + "job_fifo", LANE_RESETS, "selector working memory"),
    (SELECTOR + "list_ram", LANE_RESETS, "selector working memory"),
    (SELECTOR + "member_list", LANE_RESETS, "selector working memory"),
)

COMBINATIONAL = {
    "LUT4": {"Z": "ABCD"},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"),
              "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
}

# outputs of cells that may come without port_directions
OUTPUTS = {"TRELLIS_FF": ("Q",), "LUT4": ("Z",), "PFUMX": ("Z",), "L6MUX21": ("Z",), "CCU2C": ("S0", "S1", "COUT"),
           "DP16KD": tuple(f"DO{side}{index}" for side in "AB" for index in range(18)), "TRELLIS_DPR16X4": ("DO",)}

UNKNOWN = None


class NetlistError(Exception):
    pass


def top_module(netlist):
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict):
        raise NetlistError("no modules in the netlist")
    tops = [module for module in modules.values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}")
    return tops[0]


def lut_value(init, inputs):
    return (init >> sum(bit << position for position, bit in enumerate(inputs))) & 1


def ccu2c_outputs(parameters, values):
    """S0, S1 and COUT of a CCU2C for 0/1 inputs, as in the cell's simulation model."""
    init0 = int(parameters.get("INIT0", "0"), 2)
    init1 = int(parameters.get("INIT1", "0"), 2)
    inject0 = parameters.get("INJECT1_0", "YES").strip() == "YES"
    inject1 = parameters.get("INJECT1_1", "YES").strip() == "YES"
    carry_in = values["CIN"]
    lut0 = lut_value(init0, [values[pin] for pin in ("A0", "B0", "C0", "D0")])
    lut2_0 = lut_value(init0 & 15, [values["A0"], values["B0"]])
    sum0 = lut0 ^ (0 if inject0 else carry_in)
    carry0 = ((1 - lut0) & (0 if inject0 else lut2_0)) | (lut0 & carry_in)
    lut1 = lut_value(init1, [values[pin] for pin in ("A1", "B1", "C1", "D1")])
    lut2_1 = lut_value(init1 & 15, [values["A1"], values["B1"]])
    sum1 = lut1 ^ (0 if inject1 else carry0)
    carry_out = ((1 - lut1) & (0 if inject1 else lut2_1)) | (lut1 & carry0)
    return {"S0": sum0, "S1": sum1, "COUT": carry_out}


class Netlist:
    def __init__(self, netlist):
        top = top_module(netlist)
        self.cells = top.get("cells", {})
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for index, bit in enumerate(net.get("bits", [])):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.names or len(label) < len(self.names[bit]):
                    self.names[bit] = label
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output" or port in OUTPUTS.get(cell["type"], ()):
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, index)
        self.cones = {}

    def name(self, bit):
        return bit if isinstance(bit, str) else self.names.get(bit, f"net {bit}")

    def pin(self, cell, port):
        bits = cell["connections"].get(port)
        if not bits:
            return "x"
        return bits[0]

    def reset_of(self, name):
        """(LSR bit, reset value) of an asynchronously reset TRELLIS_FF, or None."""
        cell = self.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return None
        parameters = cell.get("parameters", {})
        lsr = self.pin(cell, "LSR")
        if isinstance(lsr, str) or parameters.get("SRMODE", "LSR_OVER_CE").strip() != "ASYNC":
            return None
        return lsr, 1 if parameters.get("REGSET", "RESET").strip() == "SET" else 0

    def root(self, bit):
        """The reset behind a chain of local reset copies (flip-flops with a constant input)."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] != "TRELLIS_FF":
                break
            reset = self.reset_of(source[0])
            if reset is None or not isinstance(self.pin(self.cells[source[0]], "DI"), str):
                break
            bit = reset[0]
        return self.name(bit)

    def cone(self, bit):
        """Flip-flops that reach this bit through combinational cells."""
        if bit in self.cones:
            return self.cones[bit]
        flops = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            if current in self.cones and current != bit:
                flops |= self.cones[current]
                continue
            source = self.driver.get(current)
            if source is None:
                continue
            name, port, _ = source
            cell = self.cells[name]
            if cell["type"] == "TRELLIS_FF":
                flops.add(name)
            elif cell["type"] in COMBINATIONAL:
                for pin in COMBINATIONAL[cell["type"]].get(port, ()):
                    stack.append(self.pin(cell, pin))
        result = frozenset(flops)
        self.cones[bit] = result
        return result

    def value(self, bit, fixed, memo):
        """0, 1 or UNKNOWN for a bit, with the flip-flop outputs in fixed set and all else unknown."""
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, UNKNOWN)
        if bit in memo:
            return memo[bit]
        memo[bit] = UNKNOWN
        result = UNKNOWN
        source = self.driver.get(bit)
        if source is not None:
            name, port, _ = source
            cell = self.cells[name]
            if cell["type"] == "TRELLIS_FF":
                result = fixed.get(name, UNKNOWN)
            elif cell["type"] in COMBINATIONAL:
                result = self.evaluate(cell, port, fixed, memo)
        memo[bit] = result
        return result

    def evaluate(self, cell, port, fixed, memo):
        pins = COMBINATIONAL[cell["type"]][port]
        values = {pin: self.value(self.pin(cell, pin), fixed, memo) for pin in pins}
        open_pins = [pin for pin in pins if values[pin] is UNKNOWN]
        outcomes = set()
        for choice in itertools.product((0, 1), repeat=len(open_pins)):
            trial = dict(values)
            trial.update(zip(open_pins, choice))
            outcomes.add(self.compute(cell, port, trial))
            if len(outcomes) > 1:
                return UNKNOWN
        return outcomes.pop()

    def compute(self, cell, port, values):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "LUT4":
            return lut_value(int(parameters.get("INIT", "0"), 2), [values[pin] for pin in "ABCD"])
        if kind == "PFUMX":
            return values["ALUT"] if values["C0"] else values["BLUT"]
        if kind == "L6MUX21":
            return values["D1"] if values["SD"] else values["D0"]
        full = {pin: values.get(pin, 0) for pin in COMBINATIONAL["CCU2C"]["COUT"]}
        return ccu2c_outputs(parameters, full)[port]


# write ports

Port = collections.namedtuple("Port", "cell clock enables address data")


def muxed(cell, pin):
    """A pin's (bit, inverted) after its MUX parameter, the bit a constant string where it is tied."""
    setting = cell.get("parameters", {}).get(pin + "MUX", pin).strip()
    bits = cell["connections"].get(pin)
    bit = bits[0] if bits else "x"
    if setting == pin:
        return bit, False
    if setting == "INV":
        return bit, True
    if setting in ("0", "1"):
        return setting, False
    raise NetlistError(f"{pin}MUX {setting} not understood")


def dp16kd_ports(name, cell):
    parameters = cell.get("parameters", {})
    widths = {side: int(parameters.get(f"DATA_WIDTH_{side}", "18"), 2) for side in "AB"}
    if not set(widths.values()) <= {1, 2, 4, 9, 18, 36}:
        raise NetlistError(f"{name}: data widths {widths['A']} and {widths['B']} not understood")
    connections = cell["connections"]

    def bits(prefix, numbers):
        return [connections.get(f"{prefix}{number}", ["x"])[0] for number in numbers]

    if widths["B"] == 36 and widths["A"] != 36:
        raise NetlistError(f"{name}: a 36-bit port B not understood")
    ports = []
    for side in "AB":
        width = widths[side]
        if side == "B" and widths["A"] == 36:
            # 512 x 36 writes through A with both halves' data pins
            enable, inverted = muxed(cell, "WEB")
            if not (isinstance(enable, str) and enable in "01" and (enable == "1") == inverted):
                raise NetlistError(f"{name}: port B writes in 512 x 36 mode")
            continue
        enables = [muxed(cell, f"CE{side}"), muxed(cell, f"WE{side}")]
        decode = parameters.get(f"CSDECODE_{side}", "0b000").strip()
        decode = int(decode[2:], 2) if decode.startswith("0b") else int(decode, 2)
        for index in range(3):
            bit, inverted = muxed(cell, f"CS{side}{index}")
            enables.append((bit, inverted == bool((decode >> index) & 1)))
        if width == 36:
            byte_enables = [f"ADA{index}" for index in range(4)]
            address = bits("ADA", range(5, 14))
            data = bits("DIA", range(18)) + bits("DIB", range(18))
        elif width == 18:
            byte_enables = [f"AD{side}0", f"AD{side}1"]
            address = bits(f"AD{side}", range(4, 14))
            data = bits(f"DI{side}", range(18))
        else:
            byte_enables = []
            address = bits(f"AD{side}", range(14))
            data = bits(f"DI{side}", range(18))
        any_byte = [muxed(cell, pin) for pin in byte_enables]
        ports.append(Port(f"{name} port {side}", muxed(cell, f"CLK{side}")[0],
                          (enables, any_byte), address, data))
    return ports


def dpr16x4_ports(name, cell):
    connections = cell["connections"]
    return [Port(name, muxed(cell, "WCK")[0], ([muxed(cell, "WRE")], []),
                 list(connections.get("WAD", [])), list(connections.get("DI", [])))]


def writes(netlist, port, fixed):
    """Whether the port writes (0, 1 or UNKNOWN) with the given flip-flops fixed."""
    memo = {}
    every, any_of = port.enables
    result = 1
    for bit, inverted in every:
        value = netlist.value(bit, fixed, memo)
        if value is not UNKNOWN:
            value ^= inverted
        if value == 0:
            return 0
        if value is UNKNOWN:
            result = UNKNOWN
    if any_of:
        values = []
        for bit, inverted in any_of:
            value = netlist.value(bit, fixed, memo)
            values.append(value if value is UNKNOWN else value ^ inverted)
        if all(value == 0 for value in values):
            return 0
        if 1 not in values:
            result = UNKNOWN
    return result


def instance(name):
    name = re.sub(r"\.gen_block\[\d+\]\.block$", "", name)
    name = re.sub(r"(\.\d+)+$", "", name)
    return re.sub(r"\.(bypassed|unchecked)\.memory$", "", name)


Finding = collections.namedtuple("Finding", "flop role reset")


def audit(netlist):
    """Per memory instance: cell count, write clocks, the resets that stop its writes and its findings."""
    memories = {}
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] == "DP16KD":
            ports = dp16kd_ports(name, cell)
        elif cell["type"] == "TRELLIS_DPR16X4":
            ports = dpr16x4_ports(name, cell)
        else:
            continue
        memory = memories.setdefault(instance(name), {
            "type": cell["type"], "cells": 0, "ports": 0, "clocks": set(), "gates": set(), "findings": {}})
        memory["cells"] += 1
        for port in ports:
            if writes(netlist, port, {}) == 0:
                continue
            memory["ports"] += 1
            memory["clocks"].add(netlist.name(port.clock))
            findings = memory["findings"]

            # address and data
            for role, bits in (("address", port.address), ("data", port.data)):
                for bit in bits:
                    for flop in netlist.cone(bit):
                        reset = netlist.reset_of(flop)
                        if reset and flop not in findings:
                            findings[flop] = Finding(flop, role, netlist.root(reset[0]))

            # enables and selects
            every, any_of = port.enables
            for bit, _ in every + any_of:
                for flop in netlist.cone(bit):
                    reset = netlist.reset_of(flop)
                    if not reset or flop in findings:
                        continue
                    if writes(netlist, port, {flop: reset[1]}) == 0:
                        memory["gates"].add(netlist.root(reset[0]))
                    else:
                        findings[flop] = Finding(flop, "select", netlist.root(reset[0]))
    return memories


def source(cell):
    """The innermost design file and line of a cell's src attribute."""
    places = [place for place in str(cell.get("attributes", {}).get("src", "")).split("|")
              if place and not place.startswith("/")]
    if not places:
        return "no source"
    path, line = places[-1].rsplit(":", 1)
    return f"{path}:{line.split('.')[0]}"


def matches(pattern, text):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def excuse(memory_name, findings, exceptions):
    for row in exceptions:
        if matches(row[0], memory_name) and all(finding.reset in row[1] for finding in findings):
            return row
    return None


def read_exceptions(path):
    rows = json.load(open(path))
    if not isinstance(rows, list) or not all(
            isinstance(row, list) and len(row) == 3 and isinstance(row[1], list) for row in rows):
        raise ValueError(f"{path}: expected a list of [memory, [resets], reason]")
    return tuple((row[0], tuple(row[1]), row[2]) for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--exceptions", help="JSON list of [memory, [resets], reason] in place of the script's own")
    parser.add_argument("--list", action="store_true", help="print every memory instance")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        exceptions = read_exceptions(args.exceptions) if args.exceptions else EXCEPTIONS
        with open(args.netlist) as handle:
            design = Netlist(json.load(handle))
        memories = audit(design)
    except (OSError, ValueError, KeyError, TypeError, IndexError, NetlistError) as error:
        sys.exit(f"check_write_ports: {error}")
    if not memories:
        sys.exit("check_write_ports: no DP16KD or TRELLIS_DPR16X4 in the netlist")

    # findings against the exceptions
    used = collections.Counter()
    failing = 0
    for memory_name, memory in sorted(memories.items()):
        findings = list(memory["findings"].values())
        row = excuse(memory_name, findings, exceptions) if findings else None
        if row:
            used[row] += 1
        elif findings:
            failing += 1
        if not (args.list or findings and not row):
            continue
        status = "excepted" if row else ("FAIL" if findings else "ok")
        clocks = ", ".join(sorted(memory["clocks"])) or "none"
        gates = ", ".join(sorted(memory["gates"])) or "none"
        print(f"{status:8s} {memory_name}: {memory['cells']} {memory['type']}, write clock {clocks}, "
              f"enable reset {gates}")
        roles = collections.defaultdict(list)
        for finding in findings:
            roles[(finding.role, finding.reset, source(design.cells[finding.flop]))].append(
                design.name(design.pin(design.cells[finding.flop], "Q")))
        for (role, reset, where), flops in sorted(roles.items()):
            flops.sort()
            more = f" and {len(flops) - 3} more" if len(flops) > 3 else ""
            print(f"         {role} on {reset} ({where}): {', '.join(flops[:3])}{more}")
        if row:
            print(f"         excepted: {row[2]}")

    unused = [row for row in exceptions if not used[row]]
    for row in unused:
        print(f"check_write_ports: FAIL exception {row[0]} ({', '.join(row[1])}) excuses no memory")
    ports = sum(memory["ports"] for memory in memories.values())
    flagged = sum(1 for memory in memories.values() if memory["findings"])
    print(f"check_write_ports: {len(memories)} memories, {ports} write ports, {flagged} with reset "
          f"flip-flops behind them, {sum(used.values())} excepted, {failing} failing")
    if failing or unused:
        sys.exit(1)


if __name__ == "__main__":
    main()
