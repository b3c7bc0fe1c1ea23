#!/bin/bash
# Build and run one unit testbench against the model's vectors: tests/unit/run.sh <unit> [options]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:-}
here=$root/tests/unit

# Primitive models go after the bench, because the `timescale of the block
# RAM model would otherwise apply to every file that follows it.
models=""
case $unit in
    channel_rebuild)
        sources="rtl/mimo_pkg.sv rtl/common/mult18.sv rtl/common/ram_sdp.sv rtl/common/ebr_sdp.sv
                 rtl/lane/candidate_store.sv rtl/lane/channel_store.sv rtl/lane/channel_rebuild.sv"
        models="tests/top/models/DP16KD.sv" ;;
    correlation_engine)
        sources="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_bits.sv rtl/common/pulse_cross.sv
                 rtl/common/handshake_cross.sv rtl/common/mult18.sv rtl/lane/channel_store.sv rtl/lane/matrix_store.sv
                 rtl/lane/correlation_engine.sv" ;;
    greedy_selector)
        sources="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/lane/rsqrt_unit.sv rtl/lane/greedy_selector_lane.sv
                 rtl/lane/greedy_selector.sv" ;;
    rsqrt_unit)
        sources="rtl/lane/rsqrt_unit.sv" ;;
    zf_solver)
        sources="rtl/common/ram_sdp.sv rtl/common/mult18.sv rtl/lane/zf_pkg.sv rtl/lane/zf_rsqrt.sv rtl/lane/zf_datapath.sv
                 rtl/lane/zf_solver.sv" ;;
    *)
        echo "usage: tests/unit/run.sh channel_rebuild|correlation_engine|greedy_selector|rsqrt_unit|zf_solver" \
             "[--bad] [--drops=N] [-G<parameter>=<value>]" >&2
        exit 2 ;;
esac

# --bad flips one expected word, --drops=N adds N random drops for a longer
# run, and -G<parameter>=<value> overrides a testbench bound, for showing that
# the cycle checks fail
mode=""
drops=0
overrides=()
for option in "${@:2}"; do
    case $option in
        --bad) mode=--bad ;;
        --drops=*) drops=${option#--drops=} ;;
        -G*=*) overrides+=("$option") ;;
        *) echo "unknown option $option" >&2; exit 2 ;;
    esac
done

build=$root/build/unit/$unit
fail() {
    echo "$1" >&2
    echo "$unit: 0 passed, 1 failed"
    exit 1
}

# vectors from the model
mkdir -p "$build"
vectors=$build/vectors
[ "$mode" = "--bad" ] && vectors=$build/vectors_bad
python3 "$here/vectors.py" "$unit" "$vectors" ${mode:+--bad} --drops "$drops" >"$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log" >&2; fail "vector generation failed"; }

# testbench
for file in $sources $models; do
    [ -f "$root/$file" ] || fail "missing $file"
done
cd "$root" || exit 1
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --x-assign unique --x-initial unique \
    --build-jobs 2 -j 2 \
    -Irtl --top-module tb_$unit -Mdir "$build/obj" -o sim "${overrides[@]}" \
    flow/lint.vlt $sources "$here/$unit/tb_$unit.sv" $models >"$build/verilator.log" 2>&1 \
    || { tail -n 30 "$build/verilator.log" >&2; fail "verilator build failed"; }

timeout 120 "$build/obj/sim" +verilator+rand+reset+2 +verilator+seed+5 +vectors="$vectors/vectors.txt" >"$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | grep -v "^$unit: "
[ $status -eq 124 ] && fail "time-out after 120 s"
result=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
[ $status -eq 0 ] || fail "simulation exit $status"
echo "$result"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
