#!/bin/bash
# Status receiver on lines held low past the stop bit: run.sh [receiver file]
# A receiver file given on the command line is tested instead of rtl/link/status_receiver.sv.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/status_break
build=$root/build/unit/status_break
export TMPDIR=/tmp
mkdir -p "$build"

fail() {
    echo "$1"
    echo "status_break: 0 passed, 1 failed"
    exit 1
}

receiver=${1:-$root/rtl/link/status_receiver.sv}
[ -f "$receiver" ] || fail "missing $receiver"
[ -f "$root/rtl/common/sync_bits.sv" ] || fail "missing rtl/common/sync_bits.sv"

verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
    --top-module tb_status_break -Mdir "$build/obj" -o sim \
    "$root/rtl/common/sync_bits.sv" "$receiver" "$here/tb_status_break.sv" > "$build/build.log" 2>&1 \
    || { tail -n 30 "$build/build.log"; fail "build failed"; }

timeout 120 "$build/obj/sim" > "$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | grep -v '^status_break: '
[ $status -eq 124 ] && fail "time-out after 120 s"
result=$(grep -E "^status_break: [0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
[ $status -eq 0 ] || fail "simulation exit $status"
echo "$result"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
