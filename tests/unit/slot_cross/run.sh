#!/bin/bash
# The local slot number crossed into rx_clk at every boundary of its count: run.sh [--bad]
# --bad samples the slot number with two bare flops in place of the crossing, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/slot_cross
build=$root/build/unit/slot_cross
mkdir -p "$build"

case ${1:-} in
    "") bare=0 ;;
    --bad) bare=1 ;;
    *) echo "usage: tests/unit/slot_cross/run.sh [--bad]" >&2; exit 2 ;;
esac

# tx_clk period, rx_clk period and offset in ps, routing skew and seed:
# rx_clk 125 ppm fast and slow, and both at one frequency
configurations=(
    "8000 7999 1237 6000 1"
    "8000 8001 4001 6000 2"
    "8000 8000 2500 6000 3"
)
[ $bare -eq 1 ] && configurations=("${configurations[0]}")

passed=0
failed=0
for configuration in "${configurations[@]}"; do
    read -r source destination offset skew seed <<< "$configuration"
    folder=$build/${source}_${destination}_$bare
    if verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1fs --top-module tb_slot_cross \
        -GSRC_PERIOD="$source" -GDST_PERIOD="$destination" -GDST_OFFSET="$offset" -GSKEW="$skew" \
        -GSEED="$seed" -GBARE=$bare \
        "$root/rtl/common/sync_bits.sv" "$root/rtl/common/handshake_cross.sv" "$here/tb_slot_cross.sv" \
        -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
        timeout 120 "$folder/sim" > "$folder.log" 2>&1
        grep '^error' "$folder.log" | head -n 3
        summary=$(grep -h '^slot_cross' "$folder.log")
        if grep -q '^RESULT pass' "$folder.log"; then
            passed=$((passed + 1))
            echo "pass  $summary"
        else
            failed=$((failed + 1))
            echo "FAIL  ${summary:-no result line, see $folder.log}"
        fi
    else
        failed=$((failed + 1))
        tail -5 "$folder.build.log"
        echo "FAIL  $source/$destination: build failed"
    fi
done

if [ $bare -eq 1 ]; then
    if [ $failed -eq 1 ]; then
        echo "slot_cross --bad: the bare sample failed as it must"
        exit 0
    fi
    echo "slot_cross --bad: the bare sample was not caught"
    exit 1
fi
echo "slot_cross: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#configurations[@]} ]
