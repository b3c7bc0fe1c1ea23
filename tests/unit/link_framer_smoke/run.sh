#!/bin/bash
# Smoke test of one link framer: run.sh [--bad]
# --bad plants one fault per case in the capture, and each must be caught.
set -uo pipefail

case ${1:-} in
    ""|--bad) ;;
    *) echo "usage: tests/unit/link_framer_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/link_framer_smoke
build=$root/build/timing/link_framer_smoke
mkdir -p "$build"
cd "$build" || exit 1

fail() {
    echo "$1"
    echo "link_framer_smoke: 0 passed, 1 failed"
    exit 1
}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_link_framer \
    "$root"/rtl/mimo_pkg.sv "$root"/rtl/common/ebr_sdp.sv "$root"/tests/top/models/DP16KD.sv \
    "$root"/rtl/link/link_framer.sv "$here"/tb_link_framer.sv -o sim > build.log 2>&1 \
    || { tail -20 build.log; fail "link_framer_smoke: build failed"; }

rm -f words.txt events.txt
timeout 170 ./obj_dir/sim > run.log 2>&1 || { cat run.log; fail "link_framer_smoke: simulation failed"; }
grep -v "^-" run.log

python3 "$here"/check_frames.py words.txt events.txt ${1:-}
