#!/bin/bash
# candidate_store against its model with rx resets in mid-traffic: run.sh [--bad] [--collide] [store]
# --bad flips one flag of the model and --collide reads a buffer while it is
# written, and either must fail; a store file given on the command line is
# tested instead of rtl/lane/candidate_store.sv.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/candidate_store
build=$root/build/unit/candidate_store
export TMPDIR=/tmp

plusargs=()
store=$root/rtl/lane/candidate_store.sv
for option in "$@"; do
    case $option in
        --bad) plusargs+=(+bad) ;;
        --collide) plusargs+=(+collide) ;;
        *) store=$(cd "$(dirname "$option")" && pwd)/$(basename "$option") ;;
    esac
done

sources=("$root/rtl/mimo_pkg.sv" "$root/rtl/common/ebr_sdp.sv" "$root/tests/top/models/DP16KD.sv" "$store"
         "$here/tb_candidate_store.sv")
for source in "${sources[@]}"; do
    [ -f "$source" ] || { echo "candidate_store: missing $source"; echo "candidate_store: 0 passed, 1 failed"; exit 1; }
done
mkdir -p "$build"

if ! verilator --binary --timing --build-jobs 2 --timescale 1ps/1fs -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module tb_candidate_store -Mdir "$build/obj" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "candidate_store: build failed, see $build/build.log"
    echo "candidate_store: 0 passed, 1 failed"
    exit 1
fi

timeout 300 "$build/obj/sim" +verilator+seed+11 "${plusargs[@]}" > "$build/sim.log" 2>&1
rc=$?
cat "$build/sim.log"
line=$(grep -E "^candidate_store: [0-9]+ passed, [0-9]+ failed" "$build/sim.log")
if [ -z "$line" ]; then
    echo "candidate_store: no result line (exit code $rc)"
    echo "candidate_store: 0 passed, 1 failed"
    exit 1
fi
[ "$rc" -eq 0 ] && echo "$line" | grep -q " 0 failed"
