#!/bin/bash
# Smoke test of slot timing, reference monitor and link sequencer: run.sh [--bad]
# --bad feeds seconds words that step by two, which must make the test fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/timing/timing_smoke
mkdir -p "$build"
cd "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_timing \
    "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/reset_sync.sv \
    "$root"/rtl/common/pulse_cross.sv "$root"/rtl/common/handshake_cross.sv \
    "$root"/rtl/mimo_pkg.sv "$root"/rtl/timing/*.sv "$root"/tests/unit/timing_smoke/tb_timing.sv \
    -o sim > build.log 2>&1 || { tail -20 build.log; echo "timing_smoke: build failed"; exit 1; }

if [ "${1:-}" = "--bad" ]; then
    if ./obj_dir/sim +bad > run.log 2>&1; then
        echo "timing_smoke: the bad run passed"
        exit 1
    fi
    grep FAIL run.log | head -3
    echo "timing_smoke: the bad run failed as it must"
    exit 0
fi

timeout 300 ./obj_dir/sim > run.log 2>&1
status=$?
grep -v "^-" run.log
exit $status
