#!/bin/bash
# One bit of the first abort word flipped on the link, received by the link
# framer smoke test's receiver model: run.sh [--bad]
set -uo pipefail

case ${1:-} in
    ""|--bad) ;;
    *) echo "usage: tests/unit/link_abort_flip/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/timing/link_abort_flip
mkdir -p "$build"
cd "$build" || exit 1

fail() {
    echo "$1"
    echo "link_abort_flip: 0 passed, 1 failed"
    exit 1
}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_link_framer \
    "$root"/rtl/mimo_pkg.sv "$root"/rtl/common/ebr_sdp.sv "$root"/tests/top/models/DP16KD.sv \
    "$root"/rtl/link/link_framer.sv "$root"/tests/unit/link_framer_smoke/tb_link_framer.sv \
    -o sim > build.log 2>&1 || { tail -20 build.log; fail "build failed"; }

rm -f words.txt events.txt
timeout 170 ./obj_dir/sim > run.log 2>&1 || { cat run.log; fail "simulation failed"; }

python3 "$root"/tests/unit/link_abort_flip/check_flip.py words.txt events.txt ${1:-}
