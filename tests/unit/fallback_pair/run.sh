#!/bin/bash
# Fallback pair on the link sequencer, both command crossings and both framers: run.sh [--bad]
# --bad plants one fault per check in a copy of the capture, and each must be caught.
set -uo pipefail

case ${1:-} in
    ""|--bad) ;;
    *) echo "usage: tests/unit/fallback_pair/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fallback_pair
build=$root/build/unit/fallback_pair
mkdir -p "$build"
cd "$build" || exit 1

fail() {
    echo "$1"
    echo "fallback_pair: 0 passed, 1 failed"
    exit 1
}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module tb_fallback_pair -I"$root"/rtl \
    "$root"/rtl/mimo_pkg.sv "$root"/rtl/common/*.sv "$root"/rtl/timing/link_sequencer.sv \
    "$root"/rtl/link/link_framer.sv "$root"/tests/top/models/DP16KD.sv "$here"/tb_fallback_pair.sv \
    -Mdir obj -o sim > build.log 2>&1 || { tail -20 build.log; fail "build failed"; }

rm -f words0.txt words1.txt events.txt
timeout 300 ./obj/sim > run.log 2>&1 || { tail -20 run.log; fail "simulation failed"; }
grep -v "^-" run.log

python3 "$here"/check_pair.py . ${1:-}
