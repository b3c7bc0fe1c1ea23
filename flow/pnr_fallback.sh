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
# with it before packing.
python3 flow/stage.py "pnr-fallback-seed$seed" --inputs "$netlist" constraints/mimo.lpf flow/pnr_fallback.sh \
    --outputs "$out/report.json" "$out/routed.json" "$out/mimo_top.config" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$netlist" --lpf constraints/mimo.lpf --seed "$seed" \
        --report "$out/report.json" --detailed-timing-report \
        --write "$out/routed.json" --textcfg "$out/mimo_top.config" \
        --log "$out/nextpnr.log" -q
nextpnr_status=$?

# the lanes' crossings, which this image does not build
flow/sign_off.sh "pnr_fallback seed $seed" "$out" "$netlist" "$nextpnr_status" \
    --absent rx:dp:candidate_store rx:dp:handshake_cross dp:sel:handshake_cross sel:dp:dc_fifo \
        dp:tx:handshake_cross dp:tx:dc_fifo dp:tx:pulse_cross dp:tx:sync_bits tx:dp:handshake_cross \
    || exit 1

python3 flow/stage.py "pack-fallback-seed$seed" --inputs "$out/mimo_top.config" \
    --outputs "$out/mimo_top.bit" -- \
    ecppack --input "$out/mimo_top.config" --bit "$out/mimo_top.bit"
