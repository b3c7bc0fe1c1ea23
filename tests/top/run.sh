#!/usr/bin/env bash
# Top-level testbench: run.sh short [--bad] | settings [--bad] | resets [--bad] | long | load [--bad] | latency [--bad] | reference [--bad] | pair [--bad] | board [--bad] | pieces
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/top
yosys_ecp5=/usr/local/share/yosys/ecp5
export TMPDIR=/tmp

mode=${1:-short}
shift || true
extra=()
if [ "${1:-}" = "--bad" ]; then
    extra+=(+bad)
fi

verilate() {
    local top=$1 folder=$2
    shift 2
    verilator --binary --timing --build-jobs 2 --timescale 1ps/1fs \
        -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-ZERODLY -Wno-INITIALDLY \
        --top-module "$top" -Mdir "$folder" -o "$top" "$@" > "$folder.build.log" 2>&1
}

summary() {
    local name=$1 log=$2 rc=$3 line passed failed
    line=$(grep -E "^$4: [0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "$name: no result line in $log (exit code $rc)"
        echo "$name: 0 passed, 1 failed"
        return 1
    fi
    passed=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
    failed=$(echo "$line" | sed -E 's/.*passed, ([0-9]+) failed/\1/')
    if [ "$rc" -ne 0 ] && [ "$failed" -eq 0 ]; then
        failed=1
    fi
    echo "$name: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Piece benches: models, PHY, timing endpoint and link receiver on their own
if [ "$mode" = "pieces" ]; then
    folder=$build/pieces
    mkdir -p "$folder"
    python3 "$here/pieces/gen_pieces.py" "$folder" || exit 1
    total_passed=0
    total_failed=0
    for piece in link phy timing; do
        sources=("$here/tb_pkg.sv" "$here/clock_source.sv" "$here/phy_model.sv"
                 "$here/timing_endpoint.sv" "$here/link_receiver.sv" "$here"/models/*.sv
                 "$here/pieces/tb_$piece.sv")
        if ! verilate "tb_$piece" "$folder/obj_$piece" "${sources[@]}"; then
            echo "tb_$piece: build failed, see $folder/obj_$piece.build.log"
            total_failed=$((total_failed + 1))
            continue
        fi
        timeout 300 "$folder/obj_$piece/tb_$piece" +folder="$folder" "${extra[@]}" > "$folder/$piece.log" 2>&1
        rc=$?
        cat "$folder/$piece.log"
        result=$(summary "${piece}_piece" "$folder/$piece.log" "$rc" "${piece}_piece" | tail -n 1)
        total_passed=$((total_passed + $(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
        total_failed=$((total_failed + $(echo "$result" | sed -E 's/.*passed, ([0-9]+) failed/\1/')))
    done
    echo "top_pieces: $total_passed passed, $total_failed failed"
    [ "$total_failed" -eq 0 ]
    exit
fi

# options of the shortened cell, shared by the short, settings, resets,
# board and reference runs
short_cell=(-GSLOT_CYCLES=12500 -GSLOTS_PER_SECOND=7 -GPHY_RESET_CYCLES=500
            --output-split 20000 -MAKEFLAGS OPT_FAST=-O0)
binary=

case $mode in
    short)
        # Unoptimized C++ builds in a fifth of the time, which the short
        # run does not win back in simulation.
        parameters=("${short_cell[@]}")
        case_folder=$root/tests/cases/top/short
        limit_s=900
        limit_us=4000
        ;;
    settings)
        parameters=("${short_cell[@]}")
        case_folder=$root/tests/cases/top/settings
        limit_s=1800
        limit_us=10000
        ;;
    resets)
        parameters=("${short_cell[@]}")
        case_folder=$root/tests/cases/top/resets
        limit_s=3600
        limit_us=30000
        ;;
    board)
        parameters=("${short_cell[@]}")
        case_folder=$root/tests/cases/top/board
        limit_s=1800
        limit_us=12000
        ;;
    reference)
        # The reference scenario runs from the resets run's binary. Its own
        # -Os build did not finish in an hour, because GCC takes that long on
        # the bench's main initial process (one coroutine of about 240,000
        # lines, with every task inlined at each call). The -O0 binary needs
        # 3,100 to 3,400 s for this scenario, so the limit is 7,200 s.
        parameters=("${short_cell[@]}")
        binary=resets
        case_folder=$root/tests/cases/top/short
        limit_s=7200
        limit_us=60000
        ;;
    pair)
        # The pair scenario needs no traffic of the case and runs from the
        # short run's binary.
        parameters=("${short_cell[@]}")
        binary=short
        case_folder=$root/tests/cases/top/short
        limit_s=900
        limit_us=1000
        ;;
    long)
        parameters=(-GSLOT_CYCLES=125000 -GSLOTS_PER_SECOND=25 -GPHY_RESET_CYCLES=500)
        case_folder=$build/long/cases/top/long
        limit_s=36000
        limit_us=120000
        mkdir -p "$build/long"
        python3 "$root/model/cases.py" --output "$build/long/cases" --long 20 || exit 1
        ;;
    load)
        parameters=(-GSLOT_CYCLES=125000 -GSLOTS_PER_SECOND=25 -GPHY_RESET_CYCLES=500)
        case_folder=$build/load/cases/top/load
        limit_s=7200
        limit_us=120000
        mkdir -p "$build/load"
        python3 "$root/model/cases.py" --output "$build/load/cases" --load || exit 1
        ;;
    latency)
        # The worst pairs run with a noise load and without, side by side on
        # one binary. A bad input runs the loaded case alone.
        parameters=(-GSLOT_CYCLES=125000 -GSLOTS_PER_SECOND=25 -GPHY_RESET_CYCLES=500)
        limit_s=7200
        limit_us=120000
        mkdir -p "$build/latency"
        python3 "$root/model/cases.py" --output "$build/latency/cases" --latency || exit 1
        ;;
    *)
        echo "usage: $0 short [--bad] | settings [--bad] | resets [--bad] | long | load [--bad] | latency [--bad] | reference [--bad] | pair [--bad] | board [--bad] | pieces"
        exit 2
        ;;
esac

name=top_$mode
folder=$build/$mode
binary_folder=$build/${binary:-$mode}
mkdir -p "$folder" "$binary_folder"

# packages first, then every RTL file, the primitive models and the bench
packages="$root/rtl/mimo_pkg.sv $(find "$root/rtl" -name '*_pkg.sv' ! -name mimo_pkg.sv | sort)"
units=$(find "$root/rtl" -name '*.sv' ! -name '*_pkg.sv' | sort)
# Verilator keeps the first of two modules with one name, so the models
# come before Yosys's library, which declares DP16KD as an empty blackbox.
sources=($packages $units
         "$here"/models/*.sv "$yosys_ecp5/cells_sim.v"
         "$here/tb_pkg.sv" "$here/clock_source.sv" "$here/phy_model.sv" "$here/timing_endpoint.sv"
         "$here/link_receiver.sv" "$here/device_status.sv" "$here/spi_flash.sv" "$here/mdio_phy.sv"
         "$here/tb_top.sv")

if [ ! -f "$root/rtl/top/mimo_top.sv" ]; then
    echo "rtl/top/mimo_top.sv is missing"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi

# Two runs that share a binary take turns to build it. Verilator skips a
# build whose sources and options are unchanged.
exec {build_lock}> "$binary_folder/obj.lock"
flock "$build_lock"
if ! verilate tb_top "$binary_folder/obj" -I"$yosys_ecp5" -I"$root/rtl" -I"$here" "${parameters[@]}" "${sources[@]}"; then
    tail -n 30 "$binary_folder/obj.build.log"
    echo "$name: build failed, see $binary_folder/obj.build.log"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
flock -u "$build_lock"
exec {build_lock}>&-

# The RTL reads its memory images by paths from the repository root
cd "$root" || exit 1

if [ "$mode" = latency ]; then
    cases=(latency_load)
    [ ${#extra[@]} -eq 0 ] && cases+=(latency_plain)
    pids=()
    for case in "${cases[@]}"; do
        timeout "$limit_s" "$binary_folder/obj/tb_top" +scenario=latency +case="$build/latency/cases/top/$case" \
            +timeout_us="$limit_us" "${extra[@]}" > "$folder/$case${extra:+_bad}.log" 2>&1 &
        pids+=($!)
    done
    failed=0
    for number in "${!cases[@]}"; do
        wait "${pids[$number]}"
        rc=$?
        log=$folder/${cases[$number]}${extra:+_bad}.log
        cat "$log"
        summary "top_${cases[$number]}" "$log" "$rc" "tb_top latency" || failed=1
    done
    exit $failed
fi
# The resets and settings runs play a second scenario on the same case from
# the same binary, side by side with the first.
scenarios=("$mode")
case $mode in
    resets) scenarios+=(reset_windows) ;;
    settings) scenarios+=(settings_resets) ;;
esac
pids=()
for scenario in "${scenarios[@]}"; do
    if [ "$scenario" = "$mode" ]; then
        log=$folder/sim${extra:+_bad}.log
    else
        log=$folder/$scenario${extra:+_bad}.log
    fi
    timeout "$limit_s" "$binary_folder/obj/tb_top" +scenario="$scenario" +case="$case_folder" +timeout_us="$limit_us" \
        "${extra[@]}" > "$log" 2>&1 &
    pids+=($!)
done
total_passed=0
total_failed=0
for number in "${!scenarios[@]}"; do
    wait "${pids[$number]}"
    rc=$?
    scenario=${scenarios[$number]}
    if [ "$scenario" = "$mode" ]; then
        log=$folder/sim${extra:+_bad}.log
    else
        log=$folder/$scenario${extra:+_bad}.log
    fi
    cat "$log"
    lines=$(summary "top_$scenario" "$log" "$rc" "tb_top $scenario")
    echo "$lines"
    result=$(echo "$lines" | tail -n 1)
    total_passed=$((total_passed + $(echo "$result" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
    total_failed=$((total_failed + $(echo "$result" | sed -E 's/.*passed, ([0-9]+) failed/\1/')))
done
[ ${#scenarios[@]} -gt 1 ] && echo "$name: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
