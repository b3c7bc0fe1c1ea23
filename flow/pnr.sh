#!/bin/bash
# Place and route the full image on one seed: flow/pnr.sh SEED
set -euo pipefail
seed=${1:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/synth/mimo_top.json
out=build/pnr/seed$seed
mkdir -p "$out"

python3 flow/stage.py "pnr-seed$seed" --inputs "$netlist" constraints/mimo.lpf flow/pnr.sh \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf \
        --placer heap --seed "$seed" \
        --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q

python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log "$out/nextpnr.log" \
    --netlist "$netlist" --routed "$out/routed.json"
python3 flow/run_summary.py "$out/report.json" --routed "$out/routed.json" --png "$out/placement.png" \
    | tee "$out/summary.txt"
