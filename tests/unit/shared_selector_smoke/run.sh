#!/bin/bash
# Smoke test of the shared back-end of each carrier: tests/unit/back_end_smoke/run.sh [--bad]
# --bad expects the wrong tag for one problem, and the run must then fail.
set -uo pipefail

case ${1:-} in
    ""|--bad) ;;
    *) echo "usage: tests/unit/back_end_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/back_end_smoke
build=$root/build/back_end/back_end_smoke

fail() {
    echo "$1" >&2
    echo "back_end_smoke: 0 passed, 1 failed"
    exit 1
}

sources="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_bits.sv rtl/common/dc_fifo.sv
         rtl/lane/rsqrt_unit.sv rtl/lane/greedy_selector_lane.sv rtl/lane/greedy_selector.sv
         rtl/lane/zf_pkg.sv rtl/lane/zf_rsqrt.sv rtl/lane/zf_datapath.sv rtl/lane/zf_solver.sv rtl/lane/back_end.sv"
for file in $sources rtl/rsqrt_seed.mem tests/cases/unit/selector_problems.txt; do
    [ -f "$root/$file" ] || fail "missing $file"
done

mkdir -p "$build"
python3 "$here/vectors.py" "$build/vectors" >"$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log" >&2; fail "vector generation failed"; }

# one build per carrier, since PAIR sets the problem numbers
cd "$root" || exit 1
total_passed=0
total_failed=0
for pair in 0 1; do
    verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --x-assign unique --x-initial unique \
        --build-jobs 2 -j 2 --top-module tb_back_end_smoke -GPAIR=$pair -Mdir "$build/obj_pair$pair" -o sim \
        flow/lint.vlt $sources "$here/tb_back_end_smoke.sv" >"$build/verilator_pair$pair.log" 2>&1 \
        || { tail -n 30 "$build/verilator_pair$pair.log" >&2; fail "PAIR $pair: verilator build failed"; }

    timeout 100 "$build/obj_pair$pair/sim" +verilator+rand+reset+2 +verilator+seed+5 \
        +vectors="$build/vectors/vectors.txt" ${1:++bad} >"$build/sim_pair$pair.log" 2>&1
    status=$?
    grep -v '^back_end_smoke: ' "$build/sim_pair$pair.log" | grep -v '^- ' | sed "s/^/PAIR $pair: /"
    [ $status -eq 124 ] && fail "PAIR $pair: time-out after 100 s"
    result=$(grep -E '^back_end_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/sim_pair$pair.log" | tail -n 1)
    [ -n "$result" ] || fail "PAIR $pair: no result line (exit $status)"
    [ $status -eq 0 ] || fail "PAIR $pair: simulation exit $status"
    passed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
    failed=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "back_end_smoke: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]
