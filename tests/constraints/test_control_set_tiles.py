"""The control-set check on small netlists, and the tile rule it assumes, read back from nextpnr."""
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "flow", "control_set_tiles.py")
CASES = os.path.join(REPO, "tests", "cases", "control_sets")
PROBE = os.path.join(REPO, "tests", "constraints", "tile_rule_probe.py")

# 16 tiles between the EBR row at y = 22 and the multiplier row at y = 34
REGION = "planted=10,26,13,29"


def synthesize(tmp_path, source, top, parameters=()):
    netlist = str(tmp_path / f"{top}_{'_'.join(parameters) or 'default'}.json")
    options = " ".join(f"-G {parameter}" for parameter in parameters)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {os.path.join(CASES, source)} {options} --top {top}; "
                    f"synth_ecp5 -top {top}; write_json {netlist}"], check=True, timeout=300)
    return netlist


def check(netlist):
    result = subprocess.run([sys.executable, CHECK, "--netlist", netlist, "--region", REGION],
                            capture_output=True, text=True, timeout=300, cwd=REPO)
    return result.returncode, result.stdout + result.stderr


def ratio(output):
    rows = [line.split() for line in output.splitlines() if line.startswith("control sets: planted")]
    assert len(rows) == 1, output
    return float(rows[0][-2])


def test_shared_control_set_passes(tmp_path):
    code, output = check(synthesize(tmp_path, "shift_chain.sv", "shift_chain"))
    assert code == 0, output
    assert ratio(output) == 0.5, output


# the same 64 flip-flops on 16 resets need a tile per reset
def test_planted_resets_fail(tmp_path):
    code, output = check(synthesize(tmp_path, "shift_chain.sv", "shift_chain", ("RESETS=16",)))
    assert code == 1, output
    assert "control sets: FAIL planted: 16 tiles needed of 16" in output
    assert ratio(output) == 1.0


# and on 64 enables a slice per flip-flop
def test_planted_enables_fail(tmp_path):
    code, output = check(synthesize(tmp_path, "shift_chain.sv", "shift_chain", ("ENABLES=64",)))
    assert code == 1, output
    assert "control sets: FAIL planted: 16 tiles needed of 16" in output


def test_missing_netlist_fails(tmp_path):
    code, output = check(str(tmp_path / "none.json"))
    assert code != 0 and "missing" in output


# Stage 0 has clock, reset 0 and enable 0. Each other stage changes one of
# them: 1 enable, 2 reset, 3 clock, 4 no reset, 5 synchronous reset,
# 6 clock inverted, 7 set instead of reset, 8 no enable, 9 enable inverted.
EXPECTED = {
    1: ("invalid", "valid"), 2: ("invalid", "invalid"), 3: ("invalid", "invalid"), 4: ("invalid", "invalid"),
    5: ("invalid", "invalid"), 6: ("invalid", "invalid"), 7: ("valid", "valid"), 8: ("invalid", "valid"),
    9: ("invalid", "valid"),
}


def test_nextpnr_tile_rule(tmp_path):
    netlist = synthesize(tmp_path, "tile_rule.sv", "tile_rule")
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", netlist,
                             "--pre-place", PROBE, "-q"], capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    found = {}
    for stage, place, verdict in re.findall(r"tile rule: stage (\d) (slice|tile) (valid|invalid)", output):
        found.setdefault(int(stage), {})[place] = verdict
    assert "tile rule: probe done" in output, output
    assert {stage: (places["slice"], places["tile"]) for stage, places in found.items()} == EXPECTED, output
