#!/bin/bash
# handshake_cross's dropped pulse under a destination reset swept across a take: run.sh [--planted]
# --planted runs a copy of the cell whose reset branch gives no pulse, which must fail.
# Exit code 1 is a failed check, 2 a bench that could not be built or run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/handshake_drop
build=$root/build/unit/handshake_drop
export TMPDIR=/tmp
mkdir -p "$build"

cell=$root/rtl/common/handshake_cross.sv
if [ ! -f "$cell" ] || [ ! -f "$root/rtl/common/sync_bits.sv" ]; then
    echo "handshake_drop: missing handshake_cross.sv or sync_bits.sv"
    exit 2
fi
if [ "${1:-}" = "--planted" ]; then
    sed 's/src_dropped    <= busy;/src_dropped    <= 1'"'"'b0;/' "$cell" > "$build/handshake_cross_planted.sv"
    if cmp -s "$cell" "$build/handshake_cross_planted.sv"; then
        echo "handshake_drop: the planted fault did not apply"
        exit 2
    fi
    cell=$build/handshake_cross_planted.sv
fi

passed=0
failed=0

# source period, destination period and offset in ps: rx to dp, and a fast
# and a slow destination
configurations=(
    "8000 10668 1237"
    "8000 10668 6011"
    "10668 8000 517"
    "8000 13332 2221"
)

for configuration in "${configurations[@]}"; do
    read -r source destination offset <<< "$configuration"
    name=${source}_${destination}_${offset}
    folder=$build/$name
    if verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1fs --top-module tb_handshake_drop \
        -GSRC_PERIOD="$source" -GDST_PERIOD="$destination" -GDST_OFFSET="$offset" \
        "$root/rtl/common/sync_bits.sv" "$cell" "$here/tb_handshake_drop.sv" \
        -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
        timeout 120 "$folder/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$folder.log" 2>&1
        summary=$(grep -h '^handshake_drop' "$folder.log")
        if grep -q '^RESULT pass' "$folder.log"; then
            passed=$((passed + 1))
            echo "pass  $summary"
        else
            failed=$((failed + 1))
            echo "FAIL  ${summary:-no result line, see $folder.log}"
            grep -m 3 '^error' "$folder.log"
        fi
    else
        failed=$((failed + 1))
        tail -5 "$folder.build.log"
        echo "FAIL  $name: build failed"
        exit 2
    fi
done

echo "handshake_drop: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#configurations[@]} ]
