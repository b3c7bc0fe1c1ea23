#!/bin/bash
# Loss of the core lock in clock_reset on the PLL model: run.sh [--planted]
# --planted runs a copy in which the DCCA takes tx_reset through a plain flop after tx_sync, which must fail.
# Exit code 1 is a failed check, 2 a bench that could not be built or run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/core_loss
build=$root/build/unit/core_loss
export TMPDIR=/tmp
mkdir -p "$build"

cell=$root/rtl/top/clock_reset.sv
for file in "$cell" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" "$root/tests/top/models/EHXPLLL.sv"; do
    if [ ! -f "$file" ]; then
        echo "core_loss: missing $file"
        echo "core_loss: 0 passed, 1 failed"
        exit 2
    fi
done

name=clean
if [ "${1:-}" = "--planted" ]; then
    name=planted
    sed -e 's/reset_sync tx_sync (\(.*\)\.reset(tx_reset_sync));/logic tx_request; reset_sync tx_sync (\1.reset(tx_request)); always_ff @(posedge tx_clk) tx_reset_sync <= tx_request;/' \
        "$cell" > "$build/planted.sv"
    if ! grep -q 'tx_reset_sync <= tx_request' "$build/planted.sv"; then
        echo "core_loss: the planted fault did not apply"
        echo "core_loss: 0 passed, 1 failed"
        exit 2
    fi
    cell=$build/planted.sv
fi

folder=$build/$name
if ! verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1fs --top-module tb_core_loss \
        "$root/tests/top/models/EHXPLLL.sv" "$root/tests/top/models/DCCA.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" \
        "$cell" "$here/tb_core_loss.sv" -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
    tail -5 "$folder.build.log"
    echo "core_loss: 0 passed, 1 failed"
    exit 2
fi
timeout 300 "$folder/sim" +verilator+rand+reset+2 +verilator+seed+5 > "$folder.log" 2>&1
grep -m 5 '^error' "$folder.log"
grep -h '^core_loss' "$folder.log"
if grep -q '^RESULT pass' "$folder.log"; then
    echo "core_loss: 1 passed, 0 failed"
else
    echo "core_loss: 0 passed, 1 failed"
    exit 1
fi
