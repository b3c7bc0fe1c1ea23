"""The primary clock network check on small made-up routed designs, logs and reports."""
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GLOBALS = os.path.join(REPO, "flow", "check_globals.py")
CROSSINGS = os.path.join(REPO, "flow", "check_crossings.py")
PATHS = os.path.join(REPO, "flow", "timing_paths.py")

TX = "$glbnet$tx_clk"
# seven clocks from nextpnr on globals 0 to 6, the reset's DCCA last
CLOCKS = ["sclk_right", "sclk_left", "tim_clk$TRELLIS_IO_IN", "rgmii_rxc$TRELLIS_IO_IN", "sel_clk", "dp_clk", "tx_clk"]


def log(reset_global=7, clocks=CLOCKS):
    lines = ["Info: Routing globals..."]
    lines += [f"Info:     routing clock net $glbnet${clock} using global {index}" for index, clock in enumerate(clocks)]
    if reset_global is not None:
        lines.append(f"Info:     routing clock net tx_reset using global {reset_global}")
    return "\n".join(lines + ["Info: Program finished normally.", ""])


def global_routing(index, sinks=("X20/Y5/LSR0_SLICE",), extra=()):
    wires = [f"X60/Y0/G_CLKO_TDCC0", f"X60/Y0/G_ULPCLK{index}", f"X20/Y5/G_HPBX{index:02d}00",
             "X20/Y5/MUXLSR0", *extra, *sinks]
    return ";".join(f"{wire};pip;5" for wire in wires)


def routed(index=7, routing=None, sinks=(("TRELLIS_FF", "LSR"),) * 3):
    cells = {"$gbuf$tx_clk": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                              "connections": {"CLKI": [2], "CLKO": [3]}, "attributes": {}},
             "clocks.tx_reset_buffer": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                                        "connections": {"CLKI": [4], "CLKO": [5]}, "attributes": {}}}
    for number, (kind, port) in enumerate(sinks):
        cells[f"unit.flop_{number}"] = {"type": kind, "port_directions": {port: "input", "Q": "output"},
                                        "connections": {port: [5], "Q": [100 + number]}, "attributes": {}}
    glb = "00000000000000000000000000000001"
    netnames = {
        TX: {"bits": [3], "attributes": {"ECP5_IS_GLOBAL": glb, "ROUTING": global_routing(6)}},
        "tx_reset": {"bits": [5], "attributes": {"ECP5_IS_GLOBAL": glb,
                                                 "ROUTING": global_routing(index) if routing is None else routing}},
    }
    return {"modules": {"mimo_top": {"cells": cells, "netnames": netnames}}}


def run(tool, *arguments):
    result = subprocess.run([sys.executable, tool, *arguments], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write(tmp_path, name, content):
    path = tmp_path / name
    path.write_text(content if isinstance(content, str) else json.dumps(content))
    return str(path)


def check(tmp_path, log_text, design, *extra):
    return run(GLOBALS, "--log", write(tmp_path, "log", log_text), "--routed", write(tmp_path, "r.json", design),
               "--reset-net", "tx_reset", *extra)


def test_reset_on_global_7_passes(tmp_path):
    report = write(tmp_path, "report.json", reset_report(2.5))
    code, output = check(tmp_path, log(), routed(), "--report", report, "--insertion", "3.0")
    assert code == 0, output
    assert "global 7: tx_reset" in output


def test_named_reset_without_report_fails(tmp_path):
    code, output = check(tmp_path, log(), routed())
    assert code == 1 and "no detailed timing report given" in output, output


def test_skipped_reset_global_fails(tmp_path):
    # an eighth clock takes the last fabric global, and nextpnr leaves tx_reset unrouted without a message
    code, output = check(tmp_path, log(reset_global=None, clocks=CLOCKS + ["eighth_clock"]), routed(routing=" "))
    assert code == 1, output
    assert "global net tx_reset has no routing" in output
    assert "was given no global in the log" in output


def test_low_global_fails(tmp_path):
    # with three clocks ahead of it the reset gets global 3, which reaches LSR only through general wires
    code, output = check(tmp_path, log(reset_global=3, clocks=CLOCKS[:3]),
                         routed(index=3, routing=global_routing(3, extra=("X20/Y5/H01W0100", "X21/Y5/E1_H01E0101"))))
    assert code == 1, output
    assert "global 3 cannot reach an LSR mux directly" in output
    assert "general routing wire(s) after the DCCA, first H01W0100" in output


def test_reset_sink_other_than_lsr_fails(tmp_path):
    # a synchronizer's D input on tx_reset, reached through V01 from the global
    design = routed(routing=global_routing(7, extra=("X40/Y9/N1_V01N0101",)),
                    sinks=(("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "M")))
    code, output = check(tmp_path, log(), design)
    assert code == 1, output
    assert "sink(s) other than an LSR pin, first unit.flop_1.M" in output
    assert "first N1_V01N0101" in output


def test_log_and_routing_must_agree(tmp_path):
    code, output = check(tmp_path, log(reset_global=5), routed(index=7))
    assert code == 1 and "routed on globals [7], the log says 5" in output, output


def reset_report(arrival):
    ends = [{"cell": f"unit.flop_{number}", "port": "LSR", "event": "posedge " + TX, "delay": [arrival - 0.1, arrival]}
            for number in range(3)]
    return {"fmax": {TX: {"achieved": 130.0, "constraint": 125.0}}, "critical_paths": [],
            "detailed_net_timings": [{"net": "tx_reset", "driver": "clocks.tx_reset_buffer", "port": "CLKO",
                                      "event": "posedge " + TX, "endpoints": ends}]}


def test_reset_arrival_needs_the_insertion_delay(tmp_path):
    # nextpnr gives every endpoint of the global the same arrival, the DCCA's input
    report = write(tmp_path, "report.json", reset_report(2.5))
    code, output = check(tmp_path, log(), routed(), "--report", report)
    assert code == 1 and "no insertion delay given" in output, output
    code, output = check(tmp_path, log(), routed(), "--report", report, "--insertion", "5.0")
    assert code == 0, output
    code, output = check(tmp_path, log(), routed(), "--report", report, "--insertion", "5.2")
    assert code == 1 and "over the 8.00 ns period" in output, output


def test_missing_reset_net_fails(tmp_path):
    design = routed()
    del design["modules"]["mimo_top"]["netnames"]["tx_reset"]
    code, output = check(tmp_path, log(), design)
    assert code == 1 and "no net tx_reset" in output, output


def test_no_global_lines_fails(tmp_path):
    code, output = check(tmp_path, "Info: Program finished normally.\n", routed())
    assert code == 1 and "no 'routing clock net" in output, output


# the other routed checks on a reset carried by a DCCA

def test_timing_paths_times_the_reset_global(tmp_path):
    # the LSR endpoints of tx_reset stay timed paths after the DCCA, which only net names ending in async_reset avoid
    report = reset_report(8.0)
    report["critical_paths"] = [{"from": "posedge " + TX, "to": "posedge " + TX,
                                 "path": [{"type": "logic", "delay": 8.356}]}]
    code, output = run(PATHS, write(tmp_path, "r.json", report))
    assert code == 0, output
    assert "3 failing endpoints of 3" in output and "0 reset synchronizer inputs left out" in output


def test_crossings_take_a_synchronizer_fed_from_the_reset_global(tmp_path):
    # tx_reset into another domain's dst_reset_sync is a synchronizer input, classified by its sink
    nets = [{"net": "tx_reset", "driver": "clocks.tx_reset_buffer", "port": "CLKO", "event": "posedge " + TX,
             "endpoints": [{"cell": "ethernet.counts_cross.dst_reset_sync.meta_TRELLIS_FF_Q", "port": "M",
                            "event": "posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN", "delay": [1.5, 1.6]}]}]
    report = {"fmax": {TX: {"achieved": 130.0, "constraint": 125.0}}, "critical_paths": [],
              "detailed_net_timings": nets}
    table = ("Clock crossings\n---------------\n\n.. list-table::\n   :header-rows: 1\n\n"
             "   * - Source\n     - Destination\n     - Carries\n     - Method\n     - Cells\n"
             "   * - tx\n     - rx\n     - reset\n     - level\n     - sync_bits\n\nResets\n------\n")
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report), "--table", write(tmp_path, "t.rst", table))
    assert code == 0 and "tx -> rx sync: 1 nets, 1.50 to 1.60 ns" in output, output
