#!/bin/bash
# Matrix store offers carrying the growth floor: run.sh [matrix store file]
# A matrix store file given on the command line is tested instead of rtl/lane/matrix_store.sv.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/floor_offer
build=$root/build/unit/floor_offer
export TMPDIR=/tmp
mkdir -p "$build"

fail() {
    echo "$1"
    echo "floor_offer: 0 passed, 1 failed"
    exit 1
}

store=${1:-$root/rtl/lane/matrix_store.sv}
sources=()
for file in rtl/common/sync_bits.sv rtl/common/pulse_cross.sv rtl/common/handshake_cross.sv rtl/common/ram_sdp.sv; do
    [ -f "$root/$file" ] || fail "missing $file"
    sources+=("$root/$file")
done
[ -f "$store" ] || fail "missing $store"

verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
    --top-module tb_floor_offer -Mdir "$build/obj" -o sim \
    "${sources[@]}" "$store" "$here/tb_floor_offer.sv" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; fail "build failed"; }

timeout 120 "$build/obj/sim" +verilator+rand+reset+2 +verilator+seed+3 > "$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | grep -v '^floor_offer: '
[ $status -eq 124 ] && fail "time-out after 120 s"
result=$(grep -E "^floor_offer: [0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
[ $status -eq 0 ] || fail "simulation exit $status"
echo "$result"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
