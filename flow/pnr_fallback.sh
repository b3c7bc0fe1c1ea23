#!/bin/bash
# Place, route and pack the fallback image: flow/pnr_fallback.sh SEED
set -euo pipefail
seed=${1:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/synth_fallback/mimo_top.json
out=build/pnr_fallback/seed$seed
mkdir -p "$out"

# Without the lanes the image fills about a ninth of the die, so the
# default placer and router need no floorplan. Timing must be met, so a
# missed clock fails nextpnr, and the summary below is still written.
status=0
python3 flow/stage.py "pnr-fallback-seed$seed" --inputs "$netlist" constraints/mimo.lpf flow/pnr_fallback.sh \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf --seed "$seed" \
        --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q || status=$?
[ -f "$out/report.json" ] || { echo "pnr_fallback: nextpnr wrote no report"; exit 1; }

python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log "$out/nextpnr.log" \
    --netlist "$netlist" --routed "$out/routed.json" || status=1
python3 flow/run_summary.py "$out/report.json" --log "$out/nextpnr.log" --routed "$out/routed.json" --png "$out/placement.png" \
    | tee "$out/summary.txt" || status=1
python3 flow/check_globals.py --log "$out/nextpnr.log" --routed "$out/routed.json" --reset-net tx_reset \
    | tee "$out/globals.txt" || status=1
[ "$status" -eq 0 ] || { echo "pnr_fallback: seed $seed failed timing, routing or globals"; exit "$status"; }

python3 flow/stage.py "pack-fallback-seed$seed" --inputs "$out/mimo_top.config" \
    --outputs "$out/mimo_top.bit" -- \
    ecppack --input "$out/mimo_top.config" --bit "$out/mimo_top.bit"
