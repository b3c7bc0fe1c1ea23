#!/bin/bash
# The dp and sel reset group of clock_reset on the PLL model: run.sh [--planted]
# --planted runs a copy in which each group chain takes only its own domain's request, which must fail.
# Exit code 1 is a failed check, 2 a bench that could not be built or run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/reset_group
build=$root/build/unit/reset_group
export TMPDIR=/tmp
mkdir -p "$build"

cell=$root/rtl/top/clock_reset.sv
for file in "$cell" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" "$root/tests/top/models/EHXPLLL.sv"; do
    if [ ! -f "$file" ]; then
        echo "reset_group: missing $file"
        echo "reset_group: 0 passed, 1 failed"
        exit 2
    fi
done

name=clean
if [ "${1:-}" = "--planted" ]; then
    name=planted
    sed -e 's/\.async_reset(dp_request || crossed_request\[0\])/.async_reset(dp_request)/' \
        -e 's/\.async_reset(sel_request || crossed_request\[1\])/.async_reset(sel_request)/' \
        "$cell" > "$build/planted.sv"
    if grep -q 'request || ' "$build/planted.sv"; then
        echo "reset_group: the planted fault did not apply"
        echo "reset_group: 0 passed, 1 failed"
        exit 2
    fi
    cell=$build/planted.sv
fi

folder=$build/$name
if ! verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1fs --top-module tb_reset_group \
        "$root/tests/top/models/EHXPLLL.sv" "$root/tests/top/models/DCCA.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" \
        "$cell" "$here/tb_reset_group.sv" -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
    tail -5 "$folder.build.log"
    echo "reset_group: 0 passed, 1 failed"
    exit 2
fi
timeout 300 "$folder/sim" +verilator+rand+reset+2 +verilator+seed+5 > "$folder.log" 2>&1
grep -m 5 '^error' "$folder.log"
grep -h '^reset_group' "$folder.log"
if grep -q '^RESULT pass' "$folder.log"; then
    echo "reset_group: 1 passed, 0 failed"
else
    echo "reset_group: 0 passed, 1 failed"
    exit 1
fi
