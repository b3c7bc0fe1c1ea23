#!/bin/bash
# Rebuild and correlation smoke test: a clean run must pass and a run with planted errors must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/channel_rebuild_smoke
sources="rtl/mimo_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_cross.sv
         rtl/common/handshake_cross.sv rtl/common/mult18.sv rtl/common/ram_sdp.sv rtl/common/ebr_sdp.sv
         rtl/lane/candidate_store.sv rtl/lane/channel_rebuild.sv rtl/lane/channel_store.sv
         rtl/lane/correlation_engine.sv rtl/lane/matrix_store.sv tests/unit/channel_rebuild_smoke/tb_channel_rebuild_smoke.sv
         tests/top/models/DP16KD.sv"

fail() {
    echo "$1" >&2
    echo "channel_rebuild_smoke: 0 passed, 1 failed"
    exit 1
}

cd "$root" || exit 1
for file in $sources tests/cases/unit/codebook.mem tests/cases/unit/rebuild.txt \
        tests/cases/unit/correlation.txt tests/cases/unit/selector_candidates.txt; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --build-jobs 2 -j 2 \
    --top-module tb_channel_rebuild_smoke -Mdir "$build/obj" -o sim \
    flow/lint.vlt $sources >"$build/verilator.log" 2>&1 \
    || { tail -n 30 "$build/verilator.log" >&2; fail "verilator build failed"; }

timeout 300 "$build/obj/sim" >"$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | grep -v '^channel_rebuild_smoke: '
[ $status -eq 124 ] && fail "time-out after 300 s"
result=$(grep -E '^channel_rebuild_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
grep '^- case' "$build/sim.log"

# planted errors in one channel word and one matrix entry must be reported
timeout 300 "$build/obj/sim" +plant >"$build/sim_plant.log" 2>&1
planted=$(grep -E '^channel_rebuild_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/sim_plant.log" | tail -n 1)
if [[ ! $planted =~ \ 2\ failed$ ]]; then
    echo "planted errors not caught: ${planted:-no result line}" >&2
    echo "channel_rebuild_smoke: 0 passed, 1 failed"
    exit 1
fi

echo "$result"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
