#!/bin/bash
# Place and route the full image on one seed: flow/pnr.sh SEED
set -uo pipefail
seed=${1:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/synth/mimo_top.json
out=build/pnr/seed$seed
mkdir -p "$out"

# The static placer with the floorplan and router2. The I/O units sit in a
# band along the top edge and the lanes in their strips below it, with
# their hard blocks from the top down in data-flow order and the selectors
# in the bottom of their halves (doc/floorplan.rst). With the I/O units
# free, router2 converged on few seeds (runs/2026-12-23-pnr-seeds-c82a936.md);
# with the band it converged on all four (runs/2026-12-23-pnr-io-band.md).
# A missed clock or a hold violation makes nextpnr exit non-zero; the checks
# below still run on what it wrote, and the script fails with it.
export FLOORPLAN_OPTIONS="io-band=19 selectors-low hard-low lanes-top"
export PLACEMENT_DUMP=$out/placement.json
python3 flow/stage.py "pnr-seed$seed" --inputs "$netlist" build/synth/units.json constraints/mimo.lpf \
    flow/pnr.sh flow/floorplan.py flow/placement_dump.py \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf \
        --placer static --router router2 --pre-place flow/floorplan.py --pre-route flow/placement_dump.py \
        --seed "$seed" --threads 3 \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q
nextpnr_status=$?

if [ ! -f "$out/report.json" ] || [ ! -f "$out/routed.json" ]; then
    echo "pnr seed $seed: nextpnr wrote no routed design (exit $nextpnr_status)"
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
python3 flow/check_crossings.py "$out/report.json" --table doc/clocks.rst | tee "$out/crossings.txt"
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

echo "pnr seed $seed: nextpnr $nextpnr_status, constraints $constraints_status, timing $summary_status," \
    "crossings $crossings_status, globals $globals_status, paths $paths_status"
[ "$nextpnr_status" -eq 0 ] && [ "$constraints_status" -eq 0 ] && [ "$summary_status" -eq 0 ] \
    && [ "$crossings_status" -eq 0 ] && [ "$globals_status" -eq 0 ] && [ "$paths_status" -eq 0 ]
