#!/bin/bash
# Smoke test of the peripheral bus and PHY management: run.sh [--bad]
# --bad flips one expected line bit, and the bench must then fail.
set -uo pipefail

mode=${1:-}
case $mode in
    ""|--bad) ;;
    *) echo "usage: tests/unit/mdio_master_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/mdio_master_smoke
build=$root/build/unit/mdio_master_smoke
mkdir -p "$build"

fail() {
    echo "$1"
    echo "mdio_master_smoke: 0 passed, 1 failed"
    exit 1
}

verilator --binary --timing -Wall -Wno-fatal -j 2 --top-module tb_mdio_master_smoke -Mdir "$build/obj" -o sim \
    "$root"/rtl/ethernet/crc32_pkg.sv "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/ebr_sdp.sv \
    "$root"/rtl/flash/flash_updater.sv "$root"/tests/top/models/DP16KD.sv \
    "$root"/rtl/ethernet/mdio_master.sv "$root"/rtl/top/peripherals.sv \
    "$here"/tb_mdio_master_smoke.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "mdio_master_smoke: build failed"; }

log=$build/run${mode:+_bad}.log
timeout 120 "$build/obj/sim" +cases="$root/tests/cases/mdio_smoke" ${mode:++bad} > "$log" 2>&1
status=$?
grep -v "^-" "$log"
result=$(grep -E "^mdio_master_smoke: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[ -n "$result" ] || fail "mdio_master_smoke: no result line (exit $status)"
failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<<"$result")

if [ "$mode" = "--bad" ]; then
    # the planted bit must be caught in the line comparison of its frame
    if [ "$failed" -ge 1 ] && grep -q "FAIL frame 0 (write): line bits" "$log" \
            && ! grep -q "FAIL frame [12]" "$log"; then
        echo "mdio_master_smoke --bad: the planted bit failed as it must"
        echo "mdio_master_smoke --bad: 1 passed, 0 failed"
        exit 0
    fi
    echo "mdio_master_smoke --bad: the planted bit was not caught alone ($result)"
    echo "mdio_master_smoke --bad: 0 passed, 1 failed"
    exit 1
fi

[ $status -eq 0 ] || fail "mdio_master_smoke: simulation exit $status"
[ "$failed" -eq 0 ] && ! [[ $result =~ :\ 0\ passed ]]
