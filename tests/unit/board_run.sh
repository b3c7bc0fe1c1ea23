#!/bin/bash
# Unit testbench of a board unit: board_run.sh flash_updater|mdio_master|link_status [--planted]
# --planted runs the bench on a copy of the design with one fault put in, and passes only if the bench fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:-}
mode=${2:-}
here=$root/tests/unit/$unit
build=$root/build/unit/$unit
export TMPDIR=/tmp

# Each planted fault is one substitution in one file. It must change that
# file, or the run fails, so a renamed line cannot pass for a caught fault.
case $unit in
    link_status)
        sources="rtl/common/sync_bits.sv rtl/link/status_receiver.sv rtl/link/link_status.sv"
        extra="tests/top/device_status.sv"
        planted_file=rtl/link/status_receiver.sv
        planted_from='word_valid    <= !link_reset_seen \&\& word_seen != word_last;'
        planted_to='word_valid    <= word_seen != word_last;'
        limit=300 ;;
    mdio_master)
        sources="rtl/common/sync_bits.sv rtl/ethernet/mdio_master.sv"
        extra="tests/top/mdio_phy.sv"
        planted_file=rtl/ethernet/mdio_master.sv
        planted_from='localparam int HALF_PERIOD = 26;'
        planted_to='localparam int HALF_PERIOD = 25;'
        limit=300 ;;
    flash_updater)
        sources="rtl/ethernet/crc32_pkg.sv rtl/common/ebr_sdp.sv rtl/flash/flash_updater.sv"
        extra="tests/top/models/DP16KD.sv tests/top/spi_flash.sv"
        planted_file=rtl/flash/flash_updater.sv
        planted_from='assign in_region    = flash_address\[23:22\] == REGION_BASE\[23:22\];'
        planted_to='assign in_region    = !flash_address[23];'
        limit=600 ;;
    *)
        echo "usage: tests/unit/board_run.sh flash_updater|mdio_master|link_status [--planted]" >&2
        exit 2 ;;
esac

fail() {
    echo "$1"
    echo "$unit${mode:+ $mode}: 0 passed, 1 failed"
    exit 1
}

case $mode in
    ""|--planted) ;;
    *) fail "unknown option $mode" ;;
esac

for file in $sources $extra; do
    [ -f "$root/$file" ] || fail "missing $file"
done
[ -n "$sources" ] || fail "no sources for $unit"

folder=$build/normal
files=()
for file in $sources; do files+=("$root/$file"); done
if [ "$mode" = "--planted" ]; then
    folder=$build/planted
    mkdir -p "$folder/rtl"
    [ -n "$planted_from" ] || fail "no planted fault defined for $unit"
    copy=$folder/rtl/$(basename "$planted_file")
    sed "s/$planted_from/$planted_to/" "$root/$planted_file" > "$copy"
    cmp -s "$copy" "$root/$planted_file" && fail "planted fault did not change $planted_file"
    files=()
    for file in $sources; do
        if [ "$file" = "$planted_file" ]; then files+=("$copy"); else files+=("$root/$file"); fi
    done
    echo "planted in $planted_file: $(diff "$root/$planted_file" "$copy" | grep '^>' | sed 's/^> *//')"
fi
mkdir -p "$folder"
for file in $extra; do files+=("$root/$file"); done

verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --build-jobs 2 \
    --top-module "tb_$unit" -Mdir "$folder/obj" -o sim "${files[@]}" "$here/tb_$unit.sv" \
    > "$folder/build.log" 2>&1 || { tail -n 30 "$folder/build.log"; fail "$unit: build failed"; }

timeout "$limit" "$folder/obj/sim" > "$folder/sim.log" 2>&1
status=$?
grep -v '^- ' "$folder/sim.log" | grep -v "^$unit: "
# Checks of fixes that the design review proposes are reported, never counted here.
[ $status -eq 124 ] && fail "time-out after $limit s"
result=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed$" "$folder/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
passed=$(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<<"$result")
failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<<"$result")
[ $status -eq 0 ] || [ "$failed" -gt 0 ] || failed=1

if [ "$mode" = "--planted" ]; then
    if [ "$failed" -gt 0 ]; then
        echo "$unit --planted: caught ($passed passed, $failed failed)"
        echo "$unit --planted: 1 passed, 0 failed"
        exit 0
    fi
    echo "$unit --planted: NOT caught ($passed passed)"
    echo "$unit --planted: 0 passed, 1 failed"
    exit 1
fi
echo "$unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
