#!/bin/bash
# FALLBACK frames against the table copy, on the register bridge and link sequencer: run.sh [--bad]
# --bad builds the bench with each of its planted faults, and each must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/fallback_copy
mkdir -p "$build"
cd "$root" || exit 1

case ${1:-} in
    "") modes=(0) ;;
    --bad) modes=(1 2 3 4) ;;
    *) echo "usage: tests/unit/fallback_copy/run.sh [--bad]" >&2; exit 2 ;;
esac

fail() {
    echo "$1"
    echo "fallback_copy: 0 passed, 1 failed"
    exit 1
}

caught=0
for mode in "${modes[@]}"; do
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module tb_fallback_copy -GPLANT=$mode -Irtl \
        rtl/mimo_pkg.sv rtl/common/*.sv rtl/ethernet/crc32_pkg.sv rtl/ethernet/ethernet_ram.sv \
        rtl/ethernet/header_select.sv rtl/ethernet/register_bridge.sv rtl/timing/link_sequencer.sv \
        tests/top/models/DP16KD.sv tests/unit/fallback_copy/tb_fallback_copy.sv \
        -Mdir "$build/obj_$mode" -o sim > "$build/build_$mode.log" 2>&1 \
        || { tail -20 "$build/build_$mode.log"; fail "build failed"; }

    # The bridge's own $error on a write during a copy must not end the run,
    # so that the bench's checks report it too.
    log=$build/run_$mode.log
    timeout 170 "$build/obj_$mode/sim" +verilator+error+limit+100000 > "$log" 2>&1
    status=$?
    result=$(grep -E "^fallback_copy: [0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    [ -n "$result" ] || { tail -20 "$log"; fail "no result line (exit $status)"; }

    if [ "$mode" -eq 0 ]; then
        grep -v "^-" "$log"
        [ $status -eq 0 ] || fail "simulation exit $status"
        [[ $result =~ :\ [1-9][0-9]*\ passed,\ 0\ failed ]]
        exit
    fi

    grep -E "FAIL|^error" "$log" | head -n 6
    if [[ $result =~ \ [1-9][0-9]*\ failed ]]; then
        echo "planted fault $mode: the checks failed as they must ($result)"
        caught=$((caught + 1))
    else
        echo "planted fault $mode: not caught ($result)"
    fi
done
echo "fallback_copy --bad: $caught of ${#modes[@]} planted faults caught"
[ $caught -eq ${#modes[@]} ]
