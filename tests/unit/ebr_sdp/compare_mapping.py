"""Compare the DP16KD pins and parameters of ebr_sdp with those Yosys gives ram_sdp, and count a deep ebr_sdp's blocks."""
import json
import sys

# Pins and parameters that differ on purpose: the output register is on, so
# the low half's output enable (OCEA) is driven high as well, and the write
# port is enabled (CEA) only for a write to its own block, so that a block
# that is not written never meets a read of its other port.
EXPECTED_PINS = {"OCEA": ("0", "1"), "CEA": ("1", "wr_en[0]")}
EXPECTED_PARAMETERS = {"REGMODE_A": ("NOREG", "OUTREG"), "REGMODE_B": ("NOREG", "OUTREG")}


def primitive_default(name, value):
    """True for a parameter left at the primitive's own default, which read_slang writes out in full."""
    if name.endswith("MUX"):
        return value == name[:-len("MUX")]
    if name == "WID":
        return int(value, 2) == 0
    return (name, value) in {("INIT_DATA", "STATIC"), ("WRITEMODE_A", "NORMAL"), ("WRITEMODE_B", "NORMAL")}


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def describe(module):
    """Name every DP16KD pin by the constant or top-level port bit behind it."""
    port_bits = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_bits[bit] = f"{name}[{index}]"

    # A fabric flop between a pin and a port is named as the port, marked
    flop_output = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_output[cell["connections"]["DI"][0]] = cell["connections"]["Q"][0]

    blocks = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    if len(blocks) != 1:
        sys.exit(f"expected one DP16KD, found {len(blocks)}")
    block = blocks[0]

    pins = {}
    for pin, bits in block["connections"].items():
        bit = bits[0]
        if isinstance(bit, str):
            pins[pin] = bit
        elif bit in port_bits:
            pins[pin] = port_bits[bit]
        elif bit in flop_output and flop_output[bit] in port_bits:
            pins[pin] = "flop " + port_bits[flop_output[bit]]
        else:
            pins[pin] = f"net {bit}"
    parameters = {name: value for name, value in block["parameters"].items() if not name.startswith("INITVAL")}
    return pins, parameters


def check_deep(path, blocks):
    """Every block of a deep ebr_sdp has its output register, and no other memory is left."""
    problems = []
    types = {}
    for cell in load(path)["cells"].values():
        types[cell["type"]] = types.get(cell["type"], 0) + 1
        if cell["type"] == "DP16KD":
            for name in ("REGMODE_A", "REGMODE_B"):
                if cell["parameters"].get(name) != "OUTREG":
                    problems.append(f"{path}: a block has {name} {cell['parameters'].get(name)}")
    if types.get("DP16KD", 0) != blocks:
        problems.append(f"{path}: {types.get('DP16KD', 0)} DP16KD, expected {blocks}")
    allowed = {"DP16KD", "LUT4", "PFUMX", "L6MUX21", "TRELLIS_FF", "CCU2C"}
    for name, count in sorted(types.items()):
        if name not in allowed:
            problems.append(f"{path}: {count} cells of type {name}")
    return problems


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: compare_mapping.py <ram_sdp netlist> <ebr_sdp netlist> [<deep ebr_sdp netlist> <blocks>]")
    inferred_pins, inferred_parameters = describe(load(sys.argv[1]))
    built_pins, built_parameters = describe(load(sys.argv[2]))

    problems = []
    for pin in sorted(set(inferred_pins) | set(built_pins)):
        inferred = inferred_pins.get(pin, "open")
        built = built_pins.get(pin, "open")
        if inferred.startswith("flop "):
            inferred = inferred[len("flop "):]
        if pin in EXPECTED_PINS:
            if (inferred, built) != EXPECTED_PINS[pin]:
                problems.append(f"pin {pin}: {inferred} and {built}, expected {EXPECTED_PINS[pin]}")
        elif inferred != built or inferred.startswith("net "):
            problems.append(f"pin {pin}: ram_sdp {inferred}, ebr_sdp {built}")

    for name in sorted(set(inferred_parameters) | set(built_parameters)):
        inferred = inferred_parameters.get(name)
        built = built_parameters.get(name)
        if name in EXPECTED_PARAMETERS:
            if (inferred, built) != EXPECTED_PARAMETERS[name]:
                problems.append(f"parameter {name}: {inferred} and {built}, expected {EXPECTED_PARAMETERS[name]}")
        elif inferred is None and built is not None and primitive_default(name, built):
            continue
        elif inferred != built:
            problems.append(f"parameter {name}: ram_sdp {inferred}, ebr_sdp {built}")

    if len(sys.argv) == 5:
        problems += check_deep(sys.argv[3], int(sys.argv[4]))

    for problem in problems:
        print(problem)
    print(f"compare_mapping: {len(inferred_pins)} pins and {len(inferred_parameters)} parameters, "
          f"{len(problems)} differences")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
