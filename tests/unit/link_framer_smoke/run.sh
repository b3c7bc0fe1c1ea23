#!/bin/bash
# Smoke test of one link framer: run.sh [--bad]
# --bad changes one captured payload word, which the checker must reject.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/link_framer_smoke
build=$root/build/timing/link_framer_smoke
mkdir -p "$build"
cd "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_link_framer \
    "$root"/rtl/mimo_pkg.sv "$root"/rtl/common/ebr_sdp.sv "$root"/tests/top/models/DP16KD.sv \
    "$root"/rtl/link/link_framer.sv "$here"/tb_link_framer.sv -o sim > build.log 2>&1 \
    || { tail -20 build.log; echo "link_framer_smoke: build failed"; exit 1; }

timeout 300 ./obj_dir/sim > run.log 2>&1 || { cat run.log; echo "link_framer_smoke: simulation failed"; exit 1; }

if [ "${1:-}" = "--bad" ]; then
    sed '500s/.*/0123/' words.txt > bad_words.txt
    if python3 "$here"/check_frames.py bad_words.txt; then
        echo "link_framer_smoke: the bad capture passed"
        exit 1
    fi
    echo "link_framer_smoke: the bad capture failed as it must"
    exit 0
fi

python3 "$here"/check_frames.py words.txt
