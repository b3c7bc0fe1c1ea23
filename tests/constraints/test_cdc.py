"""The netlist crossing check on small made-up netlists."""
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "flow", "check_cdc.py")
CLOCKS_DOC = os.path.join(REPO, "doc", "clocks.rst")

ROW = "   * - {}\n     - {}\n     - words\n     - method\n     - {}\n"
HEADER = """Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Carries
     - Method
     - Cells
"""

# XOR of all four inputs, so every connected input counts
XOR = "0110100110010110"


class Design:
    """A flattened netlist with the two links' fallback weight loads."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 2
        self.rows = [("tx", "sclk_left", "link_sequencer, link_framer"),
                     ("tx", "sclk_right", "link_sequencer, link_framer")]
        for name in ("tx_clk", "dp_clk", "sel_clk", "sclk_left", "sclk_right"):
            self.net(name)
        for link, clock in ((0, "sclk_left"), (1, "sclk_right")):
            weight = self.flop(f"sequencer.fallback_weights_TRELLIS_FF_Q_{link}", "tx_clk")
            take = self.flop(f"gen_link[{link}].framer.ring_take_TRELLIS_FF_Q", clock)
            self.flop(f"gen_link[{link}].framer.ring_TRELLIS_FF_Q", clock,
                      self.lut(f"gen_link[{link}].framer.ring_LUT4_Z", weight, take))

    def net(self, name):
        if name not in self.netnames:
            self.netnames[name] = {"bits": [self.next_bit]}
            self.next_bit += 1
        return self.netnames[name]["bits"][0]

    def flop(self, cell, clock, data=None, lsr=None):
        output = self.net(cell + "$q")
        connections = {"CLK": [self.net(clock)], "DI": [data if data is not None else "0"], "Q": [output]}
        if lsr is not None:
            connections["LSR"] = [lsr]
        self.cells[cell] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "connections": connections,
                            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}}
        return output

    def lut(self, cell, *inputs):
        output = self.net(cell + "$z")
        pins = dict(zip("ABCD", [[bit] for bit in inputs] + [["0"]] * (4 - len(inputs))))
        self.cells[cell] = {"type": "LUT4", "parameters": {"INIT": XOR}, "connections": {**pins, "Z": [output]},
                            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                                "Z": "output"}}
        return output

    def lut_ram(self, cell, write_clock, address):
        output = self.net(cell + "$do")
        self.cells[cell] = {
            "type": "TRELLIS_DPR16X4", "parameters": {},
            "connections": {"WCK": [self.net(write_clock)], "WRE": ["1"], "DI": ["0", "0", "0", "0"],
                            "WAD": ["0", "0", "0", "0"], "RAD": [address, "0", "0", "0"],
                            "DO": [output, "x", "x", "x"]},
            "port_directions": {"WCK": "input", "WRE": "input", "DI": "input", "WAD": "input", "RAD": "input",
                                "DO": "output"}}
        return output

    def table(self):
        return HEADER + "".join(ROW.format(*row) for row in self.rows)

    def netlist(self):
        return {"modules": {"mimo_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                         "ports": {}, "cells": self.cells, "netnames": self.netnames}}}


def run(tmp_path, design, netlist=None):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design.netlist()))
    table = tmp_path / "clocks.rst"
    table.write_text(design.table())
    result = subprocess.run([sys.executable, CHECK, netlist or str(path), "--table", str(table)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def synchronizer(design):
    level = design.flop("a.level_TRELLIS_FF_Q", "tx_clk")
    meta = design.flop("a.level_sync.meta_TRELLIS_FF_Q", "dp_clk", level)
    design.flop("a.level_sync.q_TRELLIS_FF_Q", "dp_clk", meta)
    design.rows.append(("tx", "dp", "sync_bits"))


def test_cdc_listed_exception_passes(tmp_path):
    code, output = run(tmp_path, Design())
    assert code == 0, output
    assert "tx -> sclk_left exception: 1 sink pins, 1 through logic" in output, output


def test_cdc_direct_synchronizer_input_passes(tmp_path):
    design = Design()
    synchronizer(design)
    code, output = run(tmp_path, design)
    assert code == 0 and "tx -> dp sync: 1 sink pins" in output, output


def test_cdc_synchronizer_input_through_logic_fails(tmp_path):
    design = Design()
    synchronizer(design)
    local = design.flop("a.enable_TRELLIS_FF_Q", "dp_clk")
    design.cells["a.level_sync.meta_TRELLIS_FF_Q"]["connections"]["DI"] = [
        design.lut("a.gate_LUT4_Z", design.net("a.level_TRELLIS_FF_Q$q"), local)]
    code, output = run(tmp_path, design)
    assert code == 1 and "crossing through logic tx -> dp" in output, output


def test_cdc_word_through_logic_fails(tmp_path):
    # a dp word chosen by a sel-side index, as a growth floor read from a dp table
    design = Design()
    index = design.flop("b.problem_id_TRELLIS_FF_Q", "sel_clk")
    table = design.lut_ram("b.setting_floor.0.0", "dp_clk", index)
    design.flop("b.floor_value_TRELLIS_FF_Q", "sel_clk", design.lut("b.pick_LUT4_Z", table, index))
    design.rows.append(("dp", "sel", "handshake_cross"))
    code, output = run(tmp_path, design)
    assert code == 1, output
    assert "crossing through logic dp -> sel" in output and "address from sel" in output, output
    assert "b.floor_value_TRELLIS_FF_Q.DI" in output, output


def test_cdc_held_word_through_load_logic_passes(tmp_path):
    design = Design()
    held = design.flop("c.offer_cross.held_TRELLIS_FF_Q", "dp_clk")
    load = design.flop("c.offer_cross.load_TRELLIS_FF_Q", "sel_clk")
    design.flop("c.floor_TRELLIS_FF_Q", "sel_clk", design.lut("c.floor_LUT4_Z", held, load))
    design.rows.append(("dp", "sel", "handshake_cross"))
    code, output = run(tmp_path, design)
    assert code == 0 and "dp -> sel held: 1 sink pins, 1 through logic" in output, output


def test_cdc_direct_unclassified_crossing_fails(tmp_path):
    design = Design()
    design.flop("d.total_TRELLIS_FF_Q", "dp_clk", design.flop("d.count_TRELLIS_FF_Q", "tx_clk"))
    design.rows.append(("tx", "dp", "handshake_cross"))
    code, output = run(tmp_path, design)
    assert code == 1 and "unclassified crossing tx -> dp" in output, output


def test_cdc_unlisted_pair_fails(tmp_path):
    design = Design()
    synchronizer(design)
    design.rows.pop()
    code, output = run(tmp_path, design)
    assert code == 1 and "tx -> dp (sync, a.level_sync) is not listed" in output, output


def test_cdc_listed_cell_not_found_fails(tmp_path):
    design = Design()
    design.rows.append(("dp", "tx", "dc_fifo"))
    code, output = run(tmp_path, design)
    assert code == 1 and "listed crossing dp -> tx (dc_fifo) not found" in output, output


def test_cdc_unused_exception_fails(tmp_path):
    design = Design()
    del design.cells["gen_link[1].framer.ring_TRELLIS_FF_Q"]
    design.rows.pop(1)
    code, output = run(tmp_path, design)
    assert code == 1 and "exception fallback weights tx -> sclk_right covers no crossing" in output, output


def test_cdc_unmapped_clock_fails(tmp_path):
    design = Design()
    design.flop("e.state_TRELLIS_FF_Q", "spare_clk")
    code, output = run(tmp_path, design)
    assert code == 1 and "clock net spare_clk (1 clock pins) maps to no domain" in output, output


def test_cdc_unknown_cell_fails(tmp_path):
    design = Design()
    design.cells["e.mystery"] = {"type": "SOMETHING", "connections": {}}
    code, output = run(tmp_path, design)
    assert code == 1 and "cell type SOMETHING" in output, output


def test_cdc_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path, Design(), netlist=str(tmp_path / "absent.json"))
    assert code == 1 and "check_cdc:" in output, output


def test_cdc_exceptions_are_listed_in_the_table():
    sys.path.insert(0, os.path.join(REPO, "flow"))
    import check_cdc
    import check_crossings
    pairs = {(source, destination) for source, destination, _ in check_crossings.read_table(CLOCKS_DOC)}
    for entry in check_cdc.EXCEPTIONS:
        assert (entry["source"], entry["destination"]) in pairs, entry
        assert entry["reason"], entry
