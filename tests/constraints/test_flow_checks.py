"""The routed-run checks on small made-up reports: hold and timing sections, and clock crossings."""
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SUMMARY = os.path.join(REPO, "flow", "run_summary.py")
CROSSINGS = os.path.join(REPO, "flow", "check_crossings.py")
CLOCKS_DOC = os.path.join(REPO, "doc", "clocks.rst")

CLOCK_NETS = {"tx": "$glbnet$tx_clk", "dp": "$glbnet$dp_clk", "sel": "$glbnet$sel_clk",
              "rx": "$glbnet$rgmii_rxc$TRELLIS_IO_IN", "tim": "$glbnet$tim_clk$TRELLIS_IO_IN",
              "sclk_left": "$glbnet$sclk_left", "sclk_right": "$glbnet$sclk_right"}

ROUTED_LOG = """Info: Routing complete.
Info: Max frequency for clock '$glbnet$tx_clk': 130.00 MHz (PASS at 125.00 MHz)
Info: Program finished normally.
"""

HOLD_LOG = ROUTED_LOG + """
Info: 2 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock '$glbnet$tx_clk':
"""


def report(fmax=130.0, nets=None):
    return {
        "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
        "fmax": {"$glbnet$tx_clk": {"achieved": fmax, "constraint": 125.0}},
        "critical_paths": [],
        "detailed_net_timings": nets or [],
    }


def run(tool, *arguments):
    result = subprocess.run([sys.executable, tool, *arguments], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write(tmp_path, name, content):
    path = tmp_path / name
    path.write_text(content if isinstance(content, str) else json.dumps(content))
    return str(path)


def test_summary_passes_a_clean_run(tmp_path):
    code, output = run(SUMMARY, write(tmp_path, "r.json", report()), "--log", write(tmp_path, "l", ROUTED_LOG),
                       "--targets", "tx_clk")
    assert code == 0, output
    assert "Hold: no violation" in output


def test_summary_fails_on_hold(tmp_path):
    code, output = run(SUMMARY, write(tmp_path, "r.json", report()), "--log", write(tmp_path, "l", HOLD_LOG),
                       "--targets", "tx_clk")
    assert code == 1, output
    assert "Hold: 2 violations" in output


def test_summary_fails_on_missed_clock(tmp_path):
    code, output = run(SUMMARY, write(tmp_path, "r.json", report(fmax=120.0)),
                       "--log", write(tmp_path, "l", ROUTED_LOG), "--targets", "tx_clk")
    assert code == 1, output


def test_summary_fails_without_routed_timing(tmp_path):
    code, output = run(SUMMARY, write(tmp_path, "r.json", report()),
                       "--log", write(tmp_path, "l", "Info: Program finished normally.\n"), "--targets", "tx_clk")
    assert code == 1, output
    code, output = run(SUMMARY, write(tmp_path, "r2.json", report()),
                       "--log", write(tmp_path, "l2", "Info: Routing complete.\n"), "--targets", "tx_clk")
    assert code == 1, output


def test_summary_fails_on_missing_clock_and_section(tmp_path):
    code, output = run(SUMMARY, write(tmp_path, "r.json", report()), "--log", write(tmp_path, "l", ROUTED_LOG),
                       "--targets", "tx_clk", "dp_clk")
    assert code == 1, output
    broken = report()
    del broken["fmax"]
    code, output = run(SUMMARY, write(tmp_path, "r2.json", broken), "--log", write(tmp_path, "l2", ROUTED_LOG))
    assert code == 1, output


# crossing check

def net(name, driver, sink, source, destination, least, greatest):
    return {"net": name, "driver": driver, "port": "Q", "event": "posedge " + CLOCK_NETS[source],
            "endpoints": [{"cell": sink, "port": "M", "event": "posedge " + CLOCK_NETS[destination],
                           "delay": [least, greatest]}]}


TABLE = """Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Carries
     - Method
     - Cells
   * - rx
     - dp
     - slot close
     - toggle handshake
     - handshake_cross
   * - sel
     - dp
     - groups
     - dual-clock FIFO
     - dc_fifo

Resets
------
"""


def good_nets():
    return [
        net("close.request_toggle", "a.close_cross.request_toggle_TRELLIS_FF_Q",
            "a.close_cross.request_sync.meta_TRELLIS_FF_Q", "rx", "dp", 1.0, 1.5),
        net("close.held[0]", "a.close_cross.held_TRELLIS_FF_Q", "a.close_data_TRELLIS_FF_Q", "rx", "dp", 2.0, 4.0),
        net("fifo.gray[0]", "a.group_fifo.wr_gray_TRELLIS_FF_Q", "a.group_fifo.wr_gray_sync.meta_TRELLIS_FF_Q",
            "sel", "dp", 1.0, 2.0),
        net("fifo.gray[1]", "a.group_fifo.wr_gray_TRELLIS_FF_Q_1", "a.group_fifo.wr_gray_sync.meta_TRELLIS_FF_Q_1",
            "sel", "dp", 1.2, 3.0),
    ]


def test_crossings_pass(tmp_path):
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=good_nets())),
                       "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 0, output


def test_crossings_fail_on_gray_skew(tmp_path):
    nets = good_nets()
    nets[3]["endpoints"][0]["delay"] = [1.2, 12.5]
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1 and "Gray pointer" in output, output


def test_crossings_fail_on_late_held_word(tmp_path):
    nets = good_nets()
    nets[1]["endpoints"][0]["delay"] = [2.0, 25.0]
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1 and "held word" in output, output


def test_crossings_fail_on_unclassified_path(tmp_path):
    nets = good_nets() + [net("stray", "a.counter_TRELLIS_FF_Q", "b.total_TRELLIS_FF_Q", "rx", "dp", 1.0, 2.0)]
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1 and "unclassified" in output, output


def test_crossings_fail_on_missing_listed_crossing(tmp_path):
    nets = good_nets()[:2]
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1 and "not found" in output, output


def test_crossings_fail_on_unlisted_crossing(tmp_path):
    nets = good_nets() + [net("x", "a.done_cross.request_toggle_TRELLIS_FF_Q",
                              "a.done_cross.request_sync.meta_TRELLIS_FF_Q", "dp", "tx", 1.0, 2.0)]
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1 and "not listed" in output, output


def test_crossings_of_an_image_without_some_cells(tmp_path):
    # the fallback image builds no lanes: their crossings are named absent, and must then not be found
    table = ("--table", write(tmp_path, "t.rst", TABLE))
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=good_nets()[:2])), *table,
                       "--absent", "sel:dp:dc_fifo")
    assert code == 0, output
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=good_nets())), *table,
                       "--absent", "sel:dp:dc_fifo")
    assert code == 1 and "named absent but was found" in output, output
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=good_nets())), *table,
                       "--absent", "dp:sel:dc_fifo")
    assert code == 1 and "is not a crossing of the table" in output, output


def test_crossings_fallback_weights(tmp_path):
    # a framer's ring load, launched by the tx_clk copy and bounded like a held word by the command toggle
    nets = good_nets() + [
        net("link.request_toggle", "gen_link[0].command_cross.request_toggle_TRELLIS_FF_Q",
            "gen_link[0].command_cross.request_sync.meta_TRELLIS_FF_Q", "tx", "sclk_left", 1.0, 1.2),
        net("ring_load", "gen_link[0].framer.gen_ring[0].ring_turn_LUT4_D_Z_LUT4_Z_3",
            "gen_link[0].framer.gen_ring[0].ring_turn_LUT4_D_Z_TRELLIS_FF_Q.DI", "tx", "sclk_left", 1.5, 3.2)]
    table = table_with(("tx", "sclk_left", "handshake_cross"))
    code, output = check_planted(tmp_path, nets, table)
    assert code == 0 and "tx -> sclk_left fallback weights: 1 nets" in output, output
    nets[-1]["endpoints"][0]["delay"] = [1.5, 17.1]
    code, output = check_planted(tmp_path, nets, table)
    assert code == 1 and "fallback weights ring_load" in output, output


def test_crossings_fail_without_detailed_timing(tmp_path):
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report()), "--table", write(tmp_path, "t.rst", TABLE))
    assert code == 1, output


def test_committed_table_parses():
    sys.path.insert(0, os.path.join(REPO, "flow"))
    import check_crossings
    table = check_crossings.read_table(CLOCKS_DOC)
    pairs = {(source, destination) for source, destination, _ in table}
    assert len(table) >= 20, table
    assert ("rx", "dp") in pairs and ("sel", "dp") in pairs and ("tx", "sclk_right") in pairs, pairs


def test_crossings_reset_assert_is_classified(tmp_path):
    nets = good_nets() + [net("dp_soft_reset", "a.control_lane_reset_TRELLIS_FF_Q",
                              "a.dp_reset_sync.chain_TRELLIS_FF_Q", "tx", "dp", 1.0, 9.0)]
    table = TABLE.replace("   * - sel\n", "   * - tx\n     - dp\n     - reset\n     - assert\n     - reset_sync\n"
                                          "   * - sel\n", 1)
    code, output = run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", table))
    assert code == 0 and "tx -> dp reset: 1 nets" in output, output


def table_with(*rows):
    """TABLE with extra rows of (source, destination, cells)."""
    text = "".join(f"   * - {source}\n     - {destination}\n     - planted\n     - planted\n     - {cells}\n"
                   for source, destination, cells in rows)
    return TABLE.replace("\nResets", text + "\nResets", 1)


def lsr(sink_net):
    sink_net["endpoints"][0]["port"] = "LSR"
    return sink_net


def check_planted(tmp_path, nets, table):
    return run(CROSSINGS, write(tmp_path, "r.json", report(nets=nets)), "--table", write(tmp_path, "t.rst", table))


def status_nets(word_delay):
    return [
        net("link.status.word_toggle", "a.status.word_toggle_TRELLIS_FF_Q", "a.status.toggle_sync.meta_TRELLIS_FF_Q",
            "sclk_left", "tx", 1.0, 1.4),
        net("link.status.held[3]", "a.status.held_TRELLIS_FF_Q_3", "a.status.word_TRELLIS_FF_Q_3",
            "sclk_left", "tx", 1.0, word_delay),
    ]


def test_crossings_status_word(tmp_path):
    table = table_with(("sclk_left", "tx", "sync_bits, status_receiver"))
    code, output = check_planted(tmp_path, good_nets() + status_nets(15.5), table)
    assert code == 0 and "sclk_left -> tx status word: 1 nets" in output, output
    code, output = check_planted(tmp_path, good_nets() + status_nets(16.5), table)
    assert code == 1 and "status word" in output and "over two destination periods" in output, output
    code, output = check_planted(tmp_path, good_nets() + status_nets(2.0)[1:], table)
    assert code == 1 and "no word toggle found" in output, output


def gear_nets(delay):
    return [lsr(net("link.phy.gear_reset", "a.phy.gear_reset_TRELLIS_FF_Q", "link0_data[0]$tr_io$IOL",
                    "tx", "sclk_left", 1.0, delay))]


def test_crossings_gear_reset(tmp_path):
    table = table_with(("tx", "sclk_left", "link_phy"))
    code, output = check_planted(tmp_path, good_nets() + gear_nets(31.0), table)
    assert code == 0 and "tx -> sclk_left gear reset: 1 nets" in output, output
    code, output = check_planted(tmp_path, good_nets() + gear_nets(33.0), table)
    assert code == 1 and "gear reset" in output and "four source periods" in output, output


def flag_nets(delay):
    # close toggle at 1.0 ns, so the flags may take 1.0 + 2 x 10.67 ns
    return [
        net("lanes.close_cross.request_toggle", "lanes.close_cross.request_toggle_TRELLIS_FF_Q",
            "lanes.close_cross.request_sync.meta_TRELLIS_FF_Q", "rx", "dp", 1.0, 1.2),
        net("lanes.lanes[0].lane_unit.rebuild.lowest_index_LUT4_Z_7",
            "lanes.lanes[0].lane_unit.rebuild.lowest_index_LUT4_Z_7",
            "lanes.lanes[0].lane_unit.rebuild.lowest_index_TRELLIS_FF_Q", "rx", "dp", 1.0, delay),
    ]


def test_crossings_buffer_flags(tmp_path):
    table = TABLE.replace("     - handshake_cross\n", "     - handshake_cross, candidate_store\n", 1)
    code, output = check_planted(tmp_path, good_nets() + flag_nets(22.0), table)
    assert code == 0 and "rx -> dp buffer flags: 1 nets" in output, output
    code, output = check_planted(tmp_path, good_nets() + flag_nets(22.5), table)
    assert code == 1 and "buffer flags" in output and "close toggle" in output, output
    code, output = check_planted(tmp_path, good_nets() + flag_nets(2.0)[1:], table)
    assert code == 1 and "no close toggle found" in output, output


def reset_nets(last_delay, event=None):
    # the chain's last flop is named after the domain reset it drives
    nets = [net("clocks.sel_sync.async_reset", "clocks.sel_sync.async_reset_LUT4_Z",
                "clocks.sel_sync.chain_TRELLIS_FF_Q", "tx", "sel", 1.6, 1.7)]
    nets[0]["endpoints"].append({"cell": "clocks.sel_reset_TRELLIS_FF_Q", "port": "LSR",
                                 "event": "posedge " + CLOCK_NETS["sel"], "delay": [2.0, last_delay]})
    nets[0]["endpoints"][0]["port"] = "LSR"
    if event:
        nets[0]["event"] = event
    return nets


def test_crossings_reset_release_spread(tmp_path):
    table = table_with(("tx", "sel", "reset_sync"))
    code, output = check_planted(tmp_path, good_nets() + reset_nets(14.5), table)
    assert code == 0 and "tx -> sel reset: 2 nets" in output, output
    code, output = check_planted(tmp_path, good_nets() + reset_nets(15.0), table)
    assert code == 1 and "reset release" in output, output


def launch_nets(last_shift=0.0):
    # each flop lists a tx_clk launch and a later unclocked one (board reset, PLL lock)
    request = {"net": "clocks.sclk_left_sync.async_reset", "driver": "clocks.sclk_left_sync.async_reset_LUT4_Z",
               "port": "F", "event": "posedge " + CLOCK_NETS["tx"], "endpoints": []}
    for cell, offset in (("clocks.sclk_left_sync.chain_TRELLIS_FF_Q", 0.0),
                         ("clocks.sclk_left_sync.chain_TRELLIS_FF_Q_1", 0.0),
                         ("clocks.sclk_left_reset_TRELLIS_FF_Q", 0.45 + last_shift)):
        for least, greatest in ((2.72, 2.96), (10.85, 10.92)):
            request["endpoints"].append({"cell": cell, "port": "LSR", "event": "posedge " + CLOCK_NETS["sclk_left"],
                                         "delay": [least + offset, greatest + offset]})
    return [request]


def test_crossings_reset_release_compares_one_launch(tmp_path):
    # 2.72 to 11.37 ns over both launches, 0.69 and 0.52 ns within each
    table = table_with(("tx", "sclk_left", "reset_sync"))
    code, output = check_planted(tmp_path, good_nets() + launch_nets(), table)
    assert code == 0 and "launch 1: spread 0.69 ns" in output and "launch 2: spread 0.52 ns" in output, output
    code, output = check_planted(tmp_path, good_nets() + launch_nets(last_shift=7.6), table)
    assert code == 1 and "spread 8.29 ns over one destination period 8.00 ns (launch 1)" in output, output
    assert "spread 8.12 ns over one destination period 8.00 ns (launch 2)" in output, output


def test_crossings_reset_launches_must_pair(tmp_path):
    table = table_with(("tx", "sclk_left", "reset_sync"))
    nets = launch_nets()
    del nets[0]["endpoints"][-1]
    code, output = check_planted(tmp_path, good_nets() + nets, table)
    assert code == 1 and "cannot be paired" in output, output


def test_crossings_unclocked_reset_request_counts_as_tx(tmp_path):
    table = table_with(("tx", "sel", "reset_sync"))
    code, output = check_planted(tmp_path, good_nets() + reset_nets(6.7, event="<async>"), table)
    assert code == 0 and "tx -> sel reset: 2 nets" in output, output
    code, output = check_planted(tmp_path, good_nets(), table)
    assert code == 1 and "listed crossing tx -> sel (reset_sync) not found" in output, output


def test_crossings_each_listed_cell_must_be_found(tmp_path):
    # a FIFO listed on a pair that only has a handshake
    table = TABLE.replace("     - handshake_cross\n", "     - handshake_cross, dc_fifo\n", 1)
    code, output = check_planted(tmp_path, good_nets(), table)
    assert code == 1 and "listed crossing rx -> dp (dc_fifo) not found" in output, output


def test_crossings_fail_on_late_synchronizer_input(tmp_path):
    late = net("sclk_left_reset", "clocks.sclk_left_reset_TRELLIS_FF_Q",
               "a.command_cross.dst_reset_sync.meta_TRELLIS_FF_Q", "sclk_left", "tx", 8.8, 8.9)
    table = table_with(("sclk_left", "tx", "sync_bits"))
    code, output = check_planted(tmp_path, good_nets() + [late], table)
    assert code == 1 and "synchronizer input sclk_left_reset" in output, output
    late["endpoints"][0]["delay"] = [7.8, 7.9]
    code, output = check_planted(tmp_path, good_nets() + [late], table)
    assert code == 0, output


PATHS = os.path.join(REPO, "flow", "timing_paths.py")


def tx_endpoint(net, driver, cell, port, delay, launch="posedge $glbnet$tx_clk", driver_port="F"):
    """A net launched as launch into one tx_clk endpoint with its arrival range."""
    return {"net": net, "driver": driver, "port": driver_port, "event": launch, "sources": [],
            "endpoints": [{"cell": cell, "port": port, "event": "posedge $glbnet$tx_clk", "delay": delay}]}


def endpoint_report(worst_arrival, reported_arrival):
    """Two tx_clk endpoints and a critical path whose total is reported_arrival."""
    nets = [
        tx_endpoint("a", "unit.lut_a", "unit.count_TRELLIS_FF_Q_1", "DI", [1.0, worst_arrival]),
        tx_endpoint("b", "unit.lut_b", "unit.state_TRELLIS_FF_Q", "CE", [1.0, 3.0]),
    ]
    content = report(fmax=1000.0 / worst_arrival, nets=nets)
    content["critical_paths"] = [{"from": "posedge $glbnet$tx_clk", "to": "posedge $glbnet$tx_clk",
                                  "path": [{"type": "logic", "delay": reported_arrival}]}]
    return content


def test_paths_lists_failing_endpoints(tmp_path):
    code, output = run(PATHS, write(tmp_path, "r.json", endpoint_report(9.0, 9.0)))
    assert code == 0, output
    assert "worst slack -1.000 ns" in output
    assert "1 failing endpoints of 2" in output
    assert "unit.count" in output


def test_paths_fail_when_worst_differs_from_report(tmp_path):
    code, output = run(PATHS, write(tmp_path, "r.json", endpoint_report(9.0, 7.0)))
    assert code == 1, output
    assert "differs from the report" in output


def test_paths_fail_without_detailed_timing(tmp_path):
    content = endpoint_report(9.0, 9.0)
    del content["detailed_net_timings"]
    code, output = run(PATHS, write(tmp_path, "r.json", content))
    assert code != 0, output
    assert "detailed_net_timings" in output


def test_paths_leave_out_unclocked_reset_chain_input(tmp_path):
    content = endpoint_report(9.0, 9.0)
    content["detailed_net_timings"].append(
        tx_endpoint("clocks.core_down", "clocks.core_down_LUT4_Z", "accept_cross.acknowledge_sync.reset_TRELLIS_FF_Q",
                    "LSR", [9.0, 10.4], launch="<async>"))
    code, output = run(PATHS, write(tmp_path, "r.json", content))
    assert code == 0, output
    assert "1 reset synchronizer inputs left out" in output
    assert "worst slack -1.000 ns" in output


def test_paths_compare_the_report_with_a_same_clock_reset_chain_input(tmp_path):
    # the fallback image's dp_clk holds only reset chains, so nextpnr's
    # critical path ends at a chain's reset pin launched on dp_clk itself
    content = endpoint_report(3.0, 5.0)
    content["detailed_net_timings"].append(
        tx_endpoint("clocks.dp_group_sync.async_reset", "clocks.dp_group_sync.async_reset_LUT4_Z",
                    "clocks.dp_group_sync.reset_TRELLIS_FF_Q", "LSR", [4.5, 4.644]))
    code, output = run(PATHS, write(tmp_path, "r.json", content))
    assert code == 0, output
    assert "1 reset synchronizer inputs left out" in output
    assert "worst slack 5.000 ns" in output


def test_paths_keep_reset_pin_of_ordinary_flop(tmp_path):
    content = endpoint_report(9.0, 9.0)
    content["detailed_net_timings"].append(
        tx_endpoint("tx_reset", "clocks.tx_sync.chain_TRELLIS_FF_Q_2", "unit.state_TRELLIS_FF_Q", "LSR", [9.0, 10.4],
                    driver_port="Q"))
    code, output = run(PATHS, write(tmp_path, "r.json", content))
    assert code == 1, output
    assert "0 reset synchronizer inputs left out" in output


def test_paths_take_lut_ram_write_enable_setup(tmp_path):
    content = endpoint_report(9.0, 9.0)
    content["detailed_net_timings"].append(
        tx_endpoint("fifo.write", "fifo.write_LUT4_Z", "fifo.memory.0.0$DPRAM_COMB3", "WRE", [2.0, 8.8]))
    content["critical_paths"][0]["path"] = [{"type": "logic", "delay": 8.8}, {"type": "setup", "delay": 0.329}]
    code, output = run(PATHS, write(tmp_path, "r.json", content))
    assert code == 0, output
    assert "worst slack -1.129 ns" in output


# the fallback image's flow runs the full image's sign-off checks

def sign_off(script):
    """Checks that a flow script runs, itself or through flow/sign_off.sh."""
    text = open(os.path.join(REPO, "flow", script)).read()
    if re.search(r"^flow/sign_off\.sh ", text, re.M):
        text += open(os.path.join(REPO, "flow", "sign_off.sh")).read()
    checks = set(re.findall(r"python3 flow/(check_\w+|timing_paths|run_summary)\.py", text))
    globals_call = re.search(r"check_globals\.py(.*?)\|", text, re.S)
    return (checks, "--detailed-timing-report" in text,
            globals_call is not None and "--report" in globals_call.group(1))


def test_fallback_flow_runs_the_full_image_checks():
    full = sign_off("pnr.sh")
    assert full[1] and full[2], full
    assert {"check_constraints", "run_summary", "check_crossings", "check_globals", "timing_paths"} <= full[0], full
    assert sign_off("pnr_fallback.sh") == full
