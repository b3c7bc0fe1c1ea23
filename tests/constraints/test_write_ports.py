"""The write-port reset check on small made-up netlists."""
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "flow", "check_write_ports.py")

# bits: 2 dp_clk, 3 dp_reset, 4 enable, 5 buffer, 6 and 7 address, 8 data, 9 and 10 bank enables,
# 11 a local copy of dp_reset, 12 tx_reset
NETS = {"dp_clk": [2], "dp_reset": [3], "writer.write_en": [4], "writer.write_buffer": [5],
        "writer.write_addr": [6, 7], "writer.write_data": [8], "reset_local": [11], "tx_reset": [12]}


def flop(output, data=20, reset=None, value="RESET", mode="ASYNC"):
    connections = {"CLK": [2], "DI": [data], "Q": [output], "LSR": [reset if reset is not None else "0"]}
    parameters = {"REGSET": value}
    if reset is not None:
        parameters["SRMODE"] = mode
    return {"type": "TRELLIS_FF", "parameters": parameters, "connections": connections}


def lut(output, init, *inputs):
    pins = dict(zip("ABCD", [[bit] for bit in inputs] + [["0"]] * (4 - len(inputs))))
    return {"type": "LUT4", "parameters": {"INIT": format(init, "016b")}, "connections": {**pins, "Z": [output]}}


def lut_ram(enable=4, address=(6, 7), data=8):
    return {"type": "TRELLIS_DPR16X4", "parameters": {"WCKMUX": "WCK", "WREMUX": "WRE"},
            "connections": {"WCK": [2], "WRE": [enable], "WAD": [address[0], address[1], "0", "0"],
                            "DI": [data, "0", "0", "0"], "RAD": ["0"] * 4, "DO": [30, 31, 32, 33]}}


def bank(enable):
    """A 512 x 36 DP16KD written through port A, as ebr_sdp instantiates it."""
    connections = {"CLKA": [2], "CEA": [enable], "WEA": ["1"], "WEB": ["0"], "CLKB": [2], "CEB": ["1"]}
    connections.update({f"CSA{index}": ["0"] for index in range(3)})
    connections.update({f"ADA{index}": ["1"] for index in range(4)})
    connections.update({f"ADA{index}": ["0"] for index in range(5, 14)})
    connections.update({"ADA5": [6], "ADA6": [7], "DIA0": [8]})
    return {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": format(36, "b"), "DATA_WIDTH_B": format(36, "b")},
            "connections": connections}


def netlist(cells):
    return {"modules": {"mimo_top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells,
                                     "netnames": {name: {"bits": bits} for name, bits in NETS.items()}}}}


def writer(address_reset=None, data_reset=None, buffer_reset=None):
    """Write registers in front of one LUT RAM: the enable takes dp_reset, the rest as given."""
    return {
        "writer.write_en_TRELLIS_FF_Q": flop(4, reset=3),
        "writer.write_buffer_TRELLIS_FF_Q": flop(5, reset=buffer_reset),
        "writer.write_addr_TRELLIS_FF_Q": flop(6, reset=address_reset),
        "writer.write_addr_TRELLIS_FF_Q_1": flop(7, reset=address_reset),
        "writer.write_data_TRELLIS_FF_Q": flop(8, reset=data_reset),
    }


def run(tmp_path, design, *arguments, exceptions=None):
    path = tmp_path / "netlist.json"
    path.write_text(design if isinstance(design, str) else json.dumps(design))
    if exceptions is not None:
        table = tmp_path / "exceptions.json"
        table.write_text(json.dumps(exceptions))
        arguments += ("--exceptions", str(table))
    result = subprocess.run([sys.executable, CHECK, str(path), *arguments], capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_enable_reset_alone_passes(tmp_path):
    cells = writer()
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), "--list", exceptions=[])
    assert code == 0 and "ok       writer.table: 1 TRELLIS_DPR16X4, write clock dp_clk, enable reset dp_reset" in output, output


def test_reset_address_fails(tmp_path):
    cells = writer(address_reset=3)
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), exceptions=[])
    assert code == 1 and "FAIL     writer.table" in output, output
    assert "address on dp_reset" in output and "writer.write_addr[0], writer.write_addr[1]" in output, output


def test_reset_data_through_a_lut_fails(tmp_path):
    cells = writer(data_reset=3)
    cells["writer.invert"] = lut(9, 0x5555, 8)
    cells["writer.table.0.0"] = lut_ram(data=9)
    code, output = run(tmp_path, netlist(cells), exceptions=[])
    assert code == 1 and "data on dp_reset" in output, output


def test_synchronous_clear_on_the_address_passes(tmp_path):
    cells = writer(address_reset=3)
    for name in ("writer.write_addr_TRELLIS_FF_Q", "writer.write_addr_TRELLIS_FF_Q_1"):
        cells[name]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), exceptions=[])
    assert code == 0, output


def framer(buffer_reset):
    """Two banks selected by the write buffer, as the link framer's weight buffers."""
    cells = writer(buffer_reset=buffer_reset)
    cells["writer.select_0"] = lut(9, 0x2222, 4, 5)
    cells["writer.select_1"] = lut(10, 0x8888, 4, 5)
    cells["writer.gen_buffer[0].bank.gen_block[0].block"] = bank(9)
    cells["writer.gen_buffer[1].bank.gen_block[0].block"] = bank(10)
    return netlist(cells)


def test_buffer_select_reset_fails_on_buffer_0(tmp_path):
    # buffer 0's bank still writes when write_buffer has cleared and write_en has not
    code, output = run(tmp_path, framer(buffer_reset=3), exceptions=[])
    assert code == 1, output
    assert "FAIL     writer.gen_buffer[0].bank" in output and "select on dp_reset" in output, output
    assert "writer.gen_buffer[1].bank" not in output, output


def test_buffer_select_without_reset_passes(tmp_path):
    code, output = run(tmp_path, framer(buffer_reset=None), "--list", exceptions=[])
    assert code == 0 and "2 write ports, 0 with reset flip-flops" in output, output


def test_excepted_memory_passes(tmp_path):
    cells = writer(address_reset=11, data_reset=3)
    cells["reset_local_TRELLIS_FF_Q"] = flop(11, data="0", reset=3, value="SET")
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), exceptions=[["writer.*", ["dp_reset"], "working memory"]])
    assert code == 0 and "1 excepted, 0 failing" in output, output


def test_exception_of_another_reset_does_not_excuse(tmp_path):
    cells = writer(address_reset=12)
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), exceptions=[["writer.*", ["dp_reset"], "working memory"]])
    assert code == 1 and "address on tx_reset" in output and "excuses no memory" in output, output


def test_unused_exception_fails(tmp_path):
    cells = writer()
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells), exceptions=[["writer.*", ["dp_reset"], "working memory"]])
    assert code == 1 and "FAIL exception writer.* (dp_reset) excuses no memory" in output, output


def test_missing_or_broken_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, str(tmp_path / "none.json")], capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 1 and "No such file" in result.stderr, result.stderr
    code, output = run(tmp_path, '{"modules": {"mimo_top": ')
    assert code == 1 and "check_write_ports:" in output, output
    code, output = run(tmp_path, {"modules": {}})
    assert code == 1 and "expected one top module, found 0" in output, output


def test_netlist_without_memories_fails(tmp_path):
    code, output = run(tmp_path, netlist(writer()), exceptions=[])
    assert code == 1 and "no DP16KD or TRELLIS_DPR16X4" in output, output


def test_committed_exceptions_are_unused_on_a_small_netlist(tmp_path):
    cells = writer()
    cells["writer.table.0.0"] = lut_ram()
    code, output = run(tmp_path, netlist(cells))
    assert code == 1 and "FAIL exception ethernet.frames.ring (rx_reset) excuses no memory" in output, output
