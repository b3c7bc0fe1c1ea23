#!/bin/bash
# decision_builder on records cut at every word and a lane reset at every cycle of a record: run.sh [--planted=1|2]
# --planted=1 takes any word in HEAD as a header, --planted=2 keeps the areas at a lane reset; both must fail.
# Exit code 1 is a failed check, 2 a bench that could not be built or run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/decision_builder
build=$root/build/unit/decision_builder
export TMPDIR=/tmp
mkdir -p "$build"

cell=$root/rtl/ethernet/decision_builder.sv
for file in "$cell" "$root/rtl/mimo_pkg.sv" "$root/rtl/common/ebr_sdp.sv" "$root/rtl/ethernet/ethernet_ram.sv" \
            "$root/rtl/ethernet/header_select.sv" "$root/tests/top/models/DP16KD.sv"; do
    if [ ! -f "$file" ]; then
        echo "decision_builder: missing $file"
        echo "decision_builder: 0 passed, 1 failed"
        exit 2
    fi
done

name=clean
case ${1:-} in
    "") ;;
    --planted=1)
        name=planted1
        sed 's/assign record_start   = decision_take \&\& decision_data\[32\];/assign record_start   = decision_take \&\& (decision_data[32] || intake == HEAD);/' \
            "$cell" > "$build/planted1.sv" ;;
    --planted=2)
        name=planted2
        sed 's/areas_free          <= lane_reset_edge;/areas_free          <= 1'"'"'b0;/' "$cell" > "$build/planted2.sv" ;;
    *)
        echo "usage: $0 [--planted=1|2]" >&2
        exit 2 ;;
esac
if [ "$name" != clean ]; then
    if cmp -s "$cell" "$build/$name.sv"; then
        echo "decision_builder: the planted fault did not apply"
        echo "decision_builder: 0 passed, 1 failed"
        exit 2
    fi
    cell=$build/$name.sv
fi

folder=$build/$name
if ! verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps --top-module tb_decision_builder \
        "$root/rtl/mimo_pkg.sv" "$root/rtl/common/ebr_sdp.sv" "$root/tests/top/models/DP16KD.sv" \
        "$root/rtl/ethernet/ethernet_ram.sv" "$root/rtl/ethernet/header_select.sv" "$cell" \
        "$here/tb_decision_builder.sv" -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
    tail -5 "$folder.build.log"
    echo "decision_builder: 0 passed, 1 failed"
    exit 2
fi
timeout 300 "$folder/sim" +verilator+rand+reset+2 +verilator+seed+3 > "$folder.log" 2>&1
grep -m 5 '^error' "$folder.log"
grep -h '^decision_builder' "$folder.log"
if grep -q '^RESULT pass' "$folder.log"; then
    echo "decision_builder: 1 passed, 0 failed"
else
    echo "decision_builder: 0 passed, 1 failed"
    exit 1
fi
