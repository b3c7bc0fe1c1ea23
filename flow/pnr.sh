#!/bin/bash
# Place and route the full image on one seed: flow/pnr.sh SEED
set -euo pipefail
seed=${1:?seed}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=build/synth/mimo_top.json
out=build/pnr/seed$seed
mkdir -p "$out"

# The static placer with the lane floorplan and router2: without the
# floorplan the lanes crowd the middle DSP row and neither router converges
# (runs/2026-12-21-pnr-shared-selector.md). Timing does not close yet, so
# --timing-allow-fail keeps nextpnr's status at 0 and the checks below run;
# the summary still fails on every missed clock. The thread count is that of
# the recorded runs (runs/2026-12-22-pnr-routed.md).
python3 flow/stage.py "pnr-seed$seed" --inputs "$netlist" constraints/mimo.lpf flow/pnr.sh flow/floorplan.py \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf \
        --placer static --router router2 --pre-place flow/floorplan.py --seed "$seed" --threads 3 --timing-allow-fail \
        --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q

python3 flow/check_constraints.py constraints/mimo.lpf --nextpnr-log "$out/nextpnr.log" \
    --netlist "$netlist" --routed "$out/routed.json"
python3 flow/run_summary.py "$out/report.json" --routed "$out/routed.json" --png "$out/placement.png" \
    | tee "$out/summary.txt"
