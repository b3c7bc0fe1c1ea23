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
# A missed clock or a hold violation makes nextpnr exit non-zero; the
# sign-off checks still run on what it wrote, and the script fails with it.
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

flow/sign_off.sh "pnr seed $seed" "$out" "$netlist" "$nextpnr_status"
