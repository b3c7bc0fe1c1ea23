#!/bin/bash
# Smoke test of the flash updater against a SPI NOR stub: run.sh [--bad]
# --bad builds the updater with its region check removed, which must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/flash/flash_updater_smoke
mkdir -p "$build"
cd "$build" || exit 1

mode=${1:-}
case $mode in
    ""|--bad) ;;
    *) echo "usage: tests/unit/flash_updater_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

fail() {
    echo "$1"
    echo "flash_updater_smoke${mode:+ $mode}: 0 passed, 1 failed"
    exit 1
}

source=$root/rtl/flash/flash_updater.sv
if [ "$mode" = "--bad" ]; then
    # The planted fault lets ERASE and PROGRAM reach the fallback region.
    sed 's/assign in_region    = .*/assign in_region    = 1'"'"'b1;/' "$source" > flash_updater_bad.sv
    cmp -s "$source" flash_updater_bad.sv && fail "flash_updater_smoke: the planted fault did not apply"
    source=$build/flash_updater_bad.sv
fi

obj=obj${mode:+_bad}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_flash_updater -Mdir "$obj" \
    "$root"/rtl/ethernet/crc32_pkg.sv "$root"/rtl/common/ebr_sdp.sv "$source" "$root"/tests/top/models/DP16KD.sv \
    "$root"/tests/unit/flash_updater_smoke/flash_stub.sv "$root"/tests/unit/flash_updater_smoke/tb_flash_updater.sv \
    -o sim > "build${mode:+_bad}.log" 2>&1 || { tail -20 "build${mode:+_bad}.log"; fail "flash_updater_smoke: build failed"; }

log=run${mode:+_bad}.log
timeout 120 "./$obj/sim" > "$log" 2>&1
status=$?
grep -v "^-" "$log"
result=$(grep -E "^flash_updater_smoke: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
[ -n "$result" ] || fail "flash_updater_smoke: no result line (exit $status)"
passed=$(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<<"$result")
failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<<"$result")

if [ "$mode" = "--bad" ]; then
    if [ $status -ne 0 ] && [ "$failed" -gt 0 ] && grep -q "^FAIL" "$log"; then
        echo "flash_updater_smoke --bad: the planted fault failed the bench as it must"
        echo "flash_updater_smoke --bad: 1 passed, 0 failed"
        exit 0
    fi
    echo "flash_updater_smoke --bad: the planted fault was not caught ($result)"
    echo "flash_updater_smoke --bad: 0 passed, 1 failed"
    exit 1
fi

[ $status -eq 0 ] || [ "$failed" -gt 0 ] || failed=$((failed + 1))
echo "flash_updater_smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
