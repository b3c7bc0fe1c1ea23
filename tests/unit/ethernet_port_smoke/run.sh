#!/bin/bash
# Build and run the ethernet_port smoke test
set -euo pipefail
cd "$(dirname "$0")/../../.."
BUILD=build/ethernet/smoke
mkdir -p $BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module ethernet_port_smoke \
    -Mdir $BUILD/obj -o ethernet_port_smoke \
    rtl/mimo_pkg.sv rtl/common/*.sv rtl/ethernet/crc32_pkg.sv \
    $(ls rtl/ethernet/*.sv | grep -v crc32_pkg) \
    tests/top/models/IDDRX1F.sv tests/top/models/ODDRX1F.sv tests/top/models/DP16KD.sv \
    tests/unit/ethernet_port_smoke/ethernet_port_smoke.sv >$BUILD/build.log
$BUILD/obj/ethernet_port_smoke +cases=tests/cases/ethernet_smoke +log=$BUILD/run.log
python3 tests/unit/ethernet_port_smoke/check.py tests/cases/ethernet_smoke/expected.txt $BUILD/run.log
