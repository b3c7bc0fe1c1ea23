"""The I/O band's control-set count on small made-up netlists."""
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "flow", "check_control_sets.py")

# bits: 2 tx_clk, 3 sclk_left, 4 tx_reset, 5 a framer copy, 6 a LUT-driven clear
NETS = {"tx_clk": [2], "sclk_left": [3], "tx_reset": [4], "gen_link[0].framer.local_reset": [5, 7],
        "ethernet.bridge.clear": [6]}


def flop(clock, lsr=None, mode="ASYNC"):
    connections = {"CLK": [clock], "DI": [9], "Q": [10]}
    if lsr is not None:
        connections["LSR"] = [lsr]
    return {"type": "TRELLIS_FF", "parameters": {"SRMODE": mode} if lsr is not None else {},
            "connections": connections}


def netlist(extra=None):
    cells = {
        "ethernet.bridge.count_TRELLIS_FF_Q": flop(2, 4),
        "ethernet.bridge.count_TRELLIS_FF_Q_1": flop(2, 4),
        "ethernet.bridge.data_TRELLIS_FF_Q": flop(2),
        "gen_link[0].framer.state_TRELLIS_FF_Q": flop(3, 5),
        # outside the band: a lane, and the flash updater, which the band leaves free
        "gen_lanes.lanes.lanes[0].lane_unit.x_TRELLIS_FF_Q": flop(2, 6, "LSR_OVER_CE"),
        "board_units.flash.state_TRELLIS_FF_Q": flop(2, 6, "LSR_OVER_CE"),
    }
    cells.update(extra or {})
    return {"modules": {"mimo_top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells,
                                     "netnames": {name: {"bits": bits} for name, bits in NETS.items()}}}}


def run(tmp_path, design, *arguments):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, CHECK, str(path), *arguments], capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_band_sets_counted(tmp_path):
    code, output = run(tmp_path, netlist(), "--limit", "3")
    assert code == 0 and "3 control sets in the band (0 synchronous), 4 flip-flops" in output, output


def test_new_reset_net_over_the_limit_fails(tmp_path):
    # a second framer copy is a set of its own
    code, output = run(tmp_path, netlist({"gen_link[0].framer.ring_TRELLIS_FF_Q": flop(3, 7)}), "--limit", "3")
    assert code == 1 and "4 control sets over the limit of 3" in output, output


def test_synchronous_clear_on_a_shared_net_is_a_set(tmp_path):
    # the neighbours' reset net as a synchronous clear needs an LSR line with its own SRMODE
    code, output = run(tmp_path, netlist({"ethernet.bridge.flag_TRELLIS_FF_Q": flop(2, 4, "LSR_OVER_CE")}),
                       "--limit", "3")
    assert code == 1 and "(1 synchronous)" in output, output


def test_flops_joining_an_existing_set_pass(tmp_path):
    # more flip-flops without a reset on a clock that has such flops already add no set
    extra = {f"gen_link[0].framer.bank_data_TRELLIS_FF_Q_{bit}": flop(3) for bit in range(8)}
    extra["ethernet.tx_pins.q_TRELLIS_FF_Q"] = flop(3)
    code, output = run(tmp_path, netlist(extra), "--limit", "4")
    assert code == 0 and "4 control sets in the band" in output, output


def test_missing_band_or_floorplan_fails(tmp_path):
    design = netlist()
    design["modules"]["mimo_top"]["cells"] = {"gen_lanes.x_TRELLIS_FF_Q": flop(2, 4)}
    code, output = run(tmp_path, design, "--limit", "3")
    assert code == 1 and "no flip-flop of the band" in output, output
    plan = tmp_path / "floorplan.py"
    plan.write_text("IO_BAND_UNITS = ('ethernet.',)\n")
    code, output = run(tmp_path, netlist(), "--limit", "3", "--floorplan", str(plan))
    assert code == 1 and "no IO_BAND_GLUE" in output, output
