"""Constraint check on the committed LPF, on planted faults and on a placed and routed pin test."""
import csv
import json
import os
import re
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "flow", "check_constraints.py")
LPF = os.path.join(REPO, "constraints", "mimo.lpf")
PINS = os.path.join(REPO, "constraints", "pins.csv")
CLOCKS = os.path.join(REPO, "constraints", "clocks.csv")
BUILD = os.path.join(REPO, "build", "pins")
CELLS = "/usr/local/share/yosys/ecp5/cells_bb.v"


def run_check(lpf, *options):
    result = subprocess.run([sys.executable, CHECK, lpf, *options], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def planted(tmp_path, name, old, new, source=LPF):
    with open(source) as handle:
        text = handle.read()
    assert text.count(old) == 1, f"planting {name}: '{old}' must occur exactly once"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return str(path)


def failing(lpf, expected, *options):
    code, output = run_check(lpf, *options)
    assert code != 0, output
    assert re.search(expected, output), output


def test_committed_lpf_passes():
    code, output = run_check(LPF)
    assert code == 0, output
    assert "PASS" in output


# Planted LPF faults

def test_swapped_rxd_locates_fail(tmp_path):
    first = 'LOCATE COMP "rgmii_rxd[0]" SITE "D11";'
    second = 'LOCATE COMP "rgmii_rxd[1]" SITE "C11";'
    path = planted(tmp_path, "step.lpf", first, 'LOCATE COMP "rgmii_rxd[0]" SITE "C11";')
    path = planted(tmp_path, "swap.lpf", second, 'LOCATE COMP "rgmii_rxd[1]" SITE "D11";', source=path)
    failing(path, r"LOCATE rgmii_rxd\[0\] is C11, table says D11")
    failing(path, r"LOCATE rgmii_rxd\[1\] is D11, table says C11")


def test_dp_clk_frequency_change_fails(tmp_path):
    path = planted(tmp_path, "freq.lpf", 'FREQUENCY NET "dp_clk" 93.75 MHZ;', 'FREQUENCY NET "dp_clk" 9.375 MHZ;')
    failing(path, r"FREQUENCY NET dp_clk is 9.375, table says 93.75")


def test_io_type_change_fails(tmp_path):
    path = planted(tmp_path, "iotype.lpf", 'IOBUF PORT "link1_data[2]" IO_TYPE=LVDS;',
                   'IOBUF PORT "link1_data[2]" IO_TYPE=LVCMOS25;')
    failing(path, r"IOBUF link1_data\[2\] is IO_TYPE=LVCMOS25, table says IO_TYPE=LVDS")


def test_missing_line_fails(tmp_path):
    path = planted(tmp_path, "missing.lpf", 'IOBUF PORT "tim_clk" IO_TYPE=LVDS DIFFRESISTOR=100;\n', "")
    failing(path, r"IOBUF tim_clk: missing from the LPF")


def test_extra_line_fails(tmp_path):
    path = planted(tmp_path, "extra.lpf", 'FREQUENCY PORT "tim_clk" 125 MHZ;',
                   'FREQUENCY PORT "tim_clk" 125 MHZ;\nFREQUENCY NET "spare_clk" 50 MHZ;')
    failing(path, r"FREQUENCY NET spare_clk is not in the tables")


def test_dropped_setting_fails(tmp_path):
    path = planted(tmp_path, "setting.lpf", 'IOBUF PORT "link0_status" IO_TYPE=LVDS DIFFRESISTOR=100;',
                   'IOBUF PORT "link0_status" IO_TYPE=LVDS;')
    failing(path, r"IOBUF link0_status is IO_TYPE=LVDS, table says DIFFRESISTOR=100 IO_TYPE=LVDS")


def test_unparsed_line_fails(tmp_path):
    path = planted(tmp_path, "block.lpf", 'FREQUENCY PORT "clk25" 25 MHZ;',
                   'FREQUENCY PORT "clk25" 25 MHZ;\nBLOCK ASYNCPATHS;')
    failing(path, r"cannot parse 'BLOCK ASYNCPATHS'")


def test_unterminated_statement_fails(tmp_path):
    path = planted(tmp_path, "semicolon.lpf", 'IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;',
                   'IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW')
    failing(path, r"without a closing semicolon")


def test_missing_lpf_fails(tmp_path):
    failing(str(tmp_path / "absent.lpf"), r"file not found")


# Faults in the tables themselves, moved in the table and the LPF together

def moved_pair(tmp_path, port, ball, table_edit):
    with open(PINS) as handle:
        rows = list(csv.DictReader(handle))
    fields = list(rows[0].keys())
    old_ball = next(row["ball"] for row in rows if row["port"] == port)
    for row in rows:
        if row["port"] == port:
            row["ball"] = ball
            table_edit(row)
    table = tmp_path / "pins.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    lpf = planted(tmp_path, "moved.lpf", f'LOCATE COMP "{port}" SITE "{old_ball}";',
                  f'LOCATE COMP "{port}" SITE "{ball}";')
    return lpf, str(table)


def test_lvds_on_b_pin_fails(tmp_path):
    lpf, table = moved_pair(tmp_path, "link0_data[3]", "K6", lambda row: row.update(pair_ball="J6", pio="B"))
    failing(lpf, r"link0_data\[3\] is LVDS on ball K6, a B pin, not an A pin", "--pins", table)


def test_wrong_bank_fails(tmp_path):
    lpf, table = moved_pair(tmp_path, "led[2]", "AD26", lambda row: row.update(bank="8"))
    failing(lpf, r"led\[2\] ball AD26 is in bank 4, table says 8", "--pins", table)


def test_unknown_ball_fails(tmp_path):
    lpf, table = moved_pair(tmp_path, "led[1]", "Z99", lambda row: None)
    failing(lpf, r"led\[1\] on ball Z99, which CABGA554 does not have", "--pins", table)


def test_clock_off_pclk_fails(tmp_path):
    lpf, table = moved_pair(tmp_path, "rgmii_rxc", "A11", lambda row: row.update(pio="B", function=""))
    failing(lpf, r"clock port rgmii_rxc on ball A11 is not a PCLK or PLL input pin", "--pins", table)


def test_missing_iodb_fails():
    failing(LPF, r"I/O database not found", "--iodb", "/nonexistent/iodb.json")


# Placed and routed pin test

@pytest.fixture(scope="module")
def pin_build():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed, the pin test cannot run"
    os.makedirs(BUILD, exist_ok=True)
    netlist = os.path.join(BUILD, "pin_top.json")
    log = os.path.join(BUILD, "nextpnr.log")
    routed = os.path.join(BUILD, "routed.json")
    for stale in (netlist, log, routed):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-l", os.path.join(BUILD, "yosys.log"), "-p",
                    f"read_slang {os.path.join(REPO, 'tests', 'constraints', 'pin_top.sv')} {CELLS} --top pin_top; "
                    f"synth_ecp5 -top pin_top -json {netlist}"],
                   check=True, env=environment, timeout=300)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                    "--json", netlist, "--lpf", LPF, "--write", routed, "-l", log, "-q"],
                   check=True, env=environment, timeout=600)
    return {"netlist": netlist, "log": log, "routed": routed}


def test_pin_top_applies_every_constraint(pin_build):
    code, output = run_check(LPF, "--nextpnr-log", pin_build["log"], "--netlist", pin_build["netlist"],
                             "--routed", pin_build["routed"])
    assert code == 0, output


def test_pin_top_log_shows_edge_clocks(pin_build):
    with open(pin_build["log"]) as handle:
        text = handle.read()
    for line in ("Promoted 'eclk_left' to bank 7 ECLK", "Promoted 'eclk_right' to bank 2 ECLK",
                 "trying dedicated routing for edge clock source pll_left",
                 "trying dedicated routing for edge clock source pll_right"):
        assert line in text, line


def test_log_with_overridden_frequency_fails(pin_build, tmp_path):
    with open(pin_build["log"]) as handle:
        text = handle.read()
    log = tmp_path / "override.log"
    log.write_text(text + "Warning:     Overriding derived constraint of 93.8 MHz on net dp_clk "
                          "with user-specified constraint of 9.4 MHz.\n")
    failing(LPF, r"an LPF frequency disagrees with the PLL settings", "--nextpnr-log", str(log))


def test_log_without_a_pin_fails(pin_build, tmp_path):
    with open(pin_build["log"]) as handle:
        text = handle.read()
    log = tmp_path / "unplaced.log"
    log.write_text(text.replace("pin 'tim_pps_utc$tr_io' constrained", "pin 'tim_pps' constrained"))
    failing(LPF, r"no line \"pin 'tim_pps_utc\$tr_io' constrained to Bel 'X0/Y50/PIOA'\"",
            "--nextpnr-log", str(log))


def test_netlist_with_extra_port_fails(pin_build, tmp_path):
    with open(pin_build["netlist"]) as handle:
        design = json.load(handle)
    top = design["modules"]["pin_top"]
    top["ports"]["spare_out"] = {"direction": "output", "bits": [2]}
    netlist = tmp_path / "extra_port.json"
    netlist.write_text(json.dumps(design))
    failing(LPF, r"top-level port spare_out has no row in the pin table", "--netlist", str(netlist))


def test_fabric_edge_clock_fails(pin_build, tmp_path):
    with open(pin_build["routed"]) as handle:
        design = json.load(handle)
    net = next(iter(design["modules"].values()))["netnames"]["pll_left"]
    net["attributes"]["ROUTING"] = "X1/Y5/V02S0201;;1;" + net["attributes"]["ROUTING"]
    routed = tmp_path / "fabric.json"
    routed.write_text(json.dumps(design))
    failing(LPF, r"net pll_left uses 1 general routing wire\(s\), first X1/Y5/V02S0201", "--routed", str(routed))


def test_edge_pll_at_wrong_corner_fails(pin_build, tmp_path):
    with open(pin_build["routed"]) as handle:
        design = json.load(handle)
    cell = next(iter(design["modules"].values()))["cells"]["link_pll_right"]
    cell["attributes"]["NEXTPNR_BEL"] = "X124/Y94/EHXPLL_LR"
    routed = tmp_path / "corner.json"
    routed.write_text(json.dumps(design))
    failing(LPF, r"PLL of eclk_right is at X124/Y94/EHXPLL_LR, not at the UR corner next to bank 2",
            "--routed", str(routed))
