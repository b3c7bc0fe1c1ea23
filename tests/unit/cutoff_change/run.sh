#!/bin/bash
# CUTOFF lowered and raised in traffic, on the ethernet_port smoke bench: run.sh [--bad]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ethernet/cutoff_change
mkdir -p "$build"
cd "$root" || exit 1

fail() {
    echo "$1"
    echo "cutoff_change: 0 passed, 1 failed"
    exit 1
}

case ${1:-} in
    "") cases=tests/cases/cutoff_change ;;
    --bad)
        cases=$build/case_bad
        python3 tests/unit/cutoff_change/make_case.py --bad --out "$cases" || fail "bad case not written" ;;
    *) echo "usage: tests/unit/cutoff_change/run.sh [--bad]" >&2; exit 2 ;;
esac

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
    --top-module ethernet_port_smoke -Mdir "$build/obj" -o sim \
    rtl/mimo_pkg.sv rtl/common/*.sv rtl/ethernet/crc32_pkg.sv \
    $(ls rtl/ethernet/*.sv | grep -v crc32_pkg) \
    tests/top/models/IDDRX1F.sv tests/top/models/ODDRX1F.sv tests/top/models/DP16KD.sv \
    tests/unit/ethernet_port_smoke/ethernet_port_smoke.sv >"$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build failed"; }

timeout 120 "$build/obj/sim" +cases="$cases" +log="$build/run.log" +slot=100 +soft_resets=0 \
    >"$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; fail "simulation failed"; }
grep -v "^-" "$build/sim.log"

if python3 tests/unit/ethernet_port_smoke/check.py "$cases/expected.txt" "$build/run.log"; then
    echo "cutoff_change: 1 passed, 0 failed"
else
    echo "cutoff_change: 0 passed, 1 failed"
    exit 1
fi
