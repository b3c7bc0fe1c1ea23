#!/bin/bash
# Smoke test of the selector that lanes s and s + 2 share: run.sh [--bad] [--rtl=<folder>] [+<plusarg>...]
# --bad flips one expected group word and the run must then fail. --rtl takes the RTL from a copy in a folder
# named rtl, for planted faults.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/shared_selector_smoke
build=$root/build/shared_selector_smoke
rtl=$root/rtl
mode=""
plusargs=()
for option in "$@"; do
    case $option in
        --bad) mode=--bad ;;
        --rtl=*) rtl=$(cd "${option#--rtl=}" && pwd) || exit 2; build=$build/$(basename "$(dirname "$rtl")") ;;
        +*) plusargs+=("$option") ;;
        *) echo "usage: tests/unit/shared_selector_smoke/run.sh [--bad] [--rtl=<folder>] [+<plusarg>...]" >&2; exit 2 ;;
    esac
done

fail() {
    echo "$1" >&2
    echo "shared_selector_smoke: 0 passed, 1 failed"
    exit 1
}

sources="$rtl/mimo_pkg.sv $rtl/common/ram_sdp.sv $rtl/lane/rsqrt_unit.sv $rtl/lane/greedy_selector_lane.sv
         $rtl/lane/greedy_selector.sv $rtl/lane/shared_selector.sv"
for file in $sources $rtl/rsqrt_seed.mem $root/tests/cases/unit/selector_problems.txt; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
vectors=$build/vectors${mode:+_bad}
python3 "$here/vectors.py" "$vectors" $mode >"$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log" >&2; fail "vector generation failed"; }

# The seed table is read from rtl/rsqrt_seed.mem relative to the working folder.
cd "$rtl/.." || exit 1
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --x-assign unique --x-initial unique \
    --build-jobs 2 -j 2 --top-module tb_shared_selector_smoke -Mdir "$build/obj" -o sim \
    "$root/flow/lint.vlt" $sources "$here/tb_shared_selector_smoke.sv" >"$build/verilator.log" 2>&1 \
    || { tail -n 30 "$build/verilator.log" >&2; fail "verilator build failed"; }

# one run per lane pair, since the problem numbers select the lanes
total_passed=0
total_failed=0
for pair in 0 1; do
    timeout 60 "$build/obj/sim" +verilator+rand+reset+2 +verilator+seed+$((5 + pair)) +pair=$pair \
        +vectors="$vectors/vectors.txt" "${plusargs[@]}" >"$build/sim_pair$pair.log" 2>&1
    status=$?
    grep -v '^shared_selector_smoke: ' "$build/sim_pair$pair.log" | grep -v '^- ' \
        | sed "s/^/lanes $pair and $((pair + 2)): /"
    [ $status -eq 124 ] && fail "lanes $pair and $((pair + 2)): time-out after 60 s"
    result=$(grep -E '^shared_selector_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/sim_pair$pair.log" | tail -n 1)
    [ -n "$result" ] || fail "lanes $pair and $((pair + 2)): no result line (exit $status)"
    [ $status -eq 0 ] || fail "lanes $pair and $((pair + 2)): simulation exit $status"
    passed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
    failed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "shared_selector_smoke: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
