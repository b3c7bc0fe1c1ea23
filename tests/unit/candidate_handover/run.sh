#!/bin/bash
# request_parser and lane_array across lane resets, with closes swept around the guard end
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/candidate_handover
build=$root/build/unit/candidate_handover
export TMPDIR=/tmp
mkdir -p "$build"

sources=("$root/rtl/mimo_pkg.sv" "$root/rtl/lane/zf_pkg.sv" "$root"/rtl/common/*.sv
         $(ls "$root"/rtl/lane/*.sv | grep -v _pkg.sv) "$root/rtl/ethernet/request_parser.sv"
         "$root/tests/top/models/DP16KD.sv" "$here/tb_candidate_handover.sv")
for source in "${sources[@]}"; do
    [ -f "$source" ] || { echo "candidate_handover: missing $source"; echo "candidate_handover: 0 passed, 1 failed"; exit 1; }
done

if ! verilator --binary --timing --build-jobs 2 --timescale 1ps/1fs -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module tb_candidate_handover -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "candidate_handover: build failed, see $build/build.log"
    echo "candidate_handover: 0 passed, 1 failed"
    exit 1
fi

# The RTL reads its memory images by paths from the repository root. The
# run simulates 87 ms of four lanes and took 311 s alone on this machine, so
# it gets 1,200 s; a run that hits the limit fails.
cd "$root" || exit 1
timeout 1200 "$build/obj/sim" > "$build/sim.log" 2>&1
rc=$?
cat "$build/sim.log"
line=$(grep -E "^candidate_handover: [0-9]+ passed, [0-9]+ failed" "$build/sim.log")
if [ -z "$line" ]; then
    echo "candidate_handover: no result line (exit code $rc)"
    echo "candidate_handover: 0 passed, 1 failed"
    exit 1
fi
[ "$rc" -eq 0 ] && echo "$line" | grep -q " 0 failed"
