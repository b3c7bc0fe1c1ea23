#!/bin/bash
# Sign-off checks of a routed run: flow/sign_off.sh NAME OUT NETLIST NEXTPNR_STATUS [check_crossings options]
set -uo pipefail
name=${1:?name}
out=${2:?folder}
netlist=${3:?netlist}
nextpnr_status=${4:?nextpnr exit status}
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ ! -f "$out/report.json" ] || [ ! -f "$out/routed.json" ]; then
    echo "$name: nextpnr wrote no routed design (exit $nextpnr_status)"
    exit 1
fi
python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log "$out/nextpnr.log" \
    --netlist "$netlist" --routed "$out/routed.json"
constraints_status=$?
python3 flow/run_summary.py "$out/report.json" --log "$out/nextpnr.log" --routed "$out/routed.json" \
    --png "$out/placement.png" \
    --targets tx_clk dp_clk sel_clk rgmii_rxc tim_clk sclk_left sclk_right \
    | tee "$out/summary.txt"
summary_status=${PIPESTATUS[0]}
python3 flow/check_crossings.py "$out/report.json" --table doc/clocks.rst "$@" | tee "$out/crossings.txt"
crossings_status=${PIPESTATUS[0]}
# tx_reset rides global 7, which nextpnr times as 0 ns; the insertion delay
# is an assumed figure (doc/clocks.rst, Resets)
python3 flow/check_globals.py --log "$out/nextpnr.log" --routed "$out/routed.json" \
    --reset-net tx_reset --report "$out/report.json" --insertion 3.0 | tee "$out/globals.txt"
globals_status=${PIPESTATUS[0]}
python3 flow/timing_paths.py "$out/report.json" --top 25 > "$out/paths.txt"
paths_status=$?
head -n 1 "$out/paths.txt"
grep -E "^(==|timing_paths)| failing endpoints" "$out/paths.txt"

echo "$name: nextpnr $nextpnr_status, constraints $constraints_status, timing $summary_status," \
    "crossings $crossings_status, globals $globals_status, paths $paths_status"
[ "$nextpnr_status" -eq 0 ] && [ "$constraints_status" -eq 0 ] && [ "$summary_status" -eq 0 ] \
    && [ "$crossings_status" -eq 0 ] && [ "$globals_status" -eq 0 ] && [ "$paths_status" -eq 0 ]
