#!/bin/bash
# Place, route and pack the fallback image: flow/pnr_fallback.sh SEED
set -uo pipefail
seed=${1:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/synth_fallback/mimo_top.json
out=build/pnr_fallback/seed$seed
mkdir -p "$out"

# Without the lanes the image fills about a ninth of the die, so the
# default placer and router need no floorplan. The sign-off checks are the
# full image's. A missed clock or a hold violation makes nextpnr exit
# non-zero; the checks still run on what it wrote, and the script fails
# with it.
python3 flow/stage.py "pnr-fallback-seed$seed" --inputs "$netlist" constraints/mimo.lpf flow/pnr_fallback.sh \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf --seed "$seed" \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q
nextpnr_status=$?

if [ ! -f "$out/report.json" ] || [ ! -f "$out/routed.json" ]; then
    echo "pnr_fallback seed $seed: nextpnr wrote no routed design (exit $nextpnr_status)"
    exit 1
fi
python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log "$out/nextpnr.log" \
    --netlist "$netlist" --routed "$out/routed.json"
constraints_status=$?
python3 flow/run_summary.py "$out/report.json" --log "$out/nextpnr.log" --routed "$out/routed.json" \
    --png "$out/placement.png" --targets tx_clk rgmii_rxc tim_clk sclk_left sclk_right dp_clk sel_clk \
    | tee "$out/summary.txt"
summary_status=${PIPESTATUS[0]}
# the lanes' crossings, which this image does not build
python3 flow/check_crossings.py "$out/report.json" --table doc/clocks.rst \
    --absent rx:dp:candidate_store rx:dp:handshake_cross dp:sel:handshake_cross sel:dp:dc_fifo \
        dp:tx:handshake_cross dp:tx:dc_fifo dp:tx:pulse_cross dp:tx:sync_bits tx:dp:handshake_cross \
    | tee "$out/crossings.txt"
crossings_status=${PIPESTATUS[0]}
# the insertion delay of global 7 is the full image's assumed figure (doc/clocks.rst, Resets)
python3 flow/check_globals.py --log "$out/nextpnr.log" --routed "$out/routed.json" \
    --reset-net tx_reset --report "$out/report.json" --insertion 3.0 | tee "$out/globals.txt"
globals_status=${PIPESTATUS[0]}
python3 flow/timing_paths.py "$out/report.json" --top 25 > "$out/paths.txt"
paths_status=$?
head -n 1 "$out/paths.txt"
grep -E "^(==|timing_paths)| failing endpoints" "$out/paths.txt"

echo "pnr_fallback seed $seed: nextpnr $nextpnr_status, constraints $constraints_status, timing $summary_status," \
    "crossings $crossings_status, globals $globals_status, paths $paths_status"
[ "$nextpnr_status" -eq 0 ] && [ "$constraints_status" -eq 0 ] && [ "$summary_status" -eq 0 ] \
    && [ "$crossings_status" -eq 0 ] && [ "$globals_status" -eq 0 ] && [ "$paths_status" -eq 0 ] || exit 1

python3 flow/stage.py "pack-fallback-seed$seed" --inputs "$out/mimo_top.config" \
    --outputs "$out/mimo_top.bit" -- \
    ecppack --input "$out/mimo_top.config" --bit "$out/mimo_top.bit"
