#!/bin/bash
# ebr_sdp in Verilator and Icarus against the DP16KD model, and its pins against Yosys's: run.sh [--bad]
# --bad flips one expected word in the simulations and swaps the read halves
# in a copy of the cell for the pin check, so every check must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ebr_sdp
build=$root/build/ebr/unit
cells=/usr/local/share/yosys/ecp5
export TMPDIR=/tmp
mkdir -p "$build"
cd "$build" || exit 1

bad=""
[ "${1:-}" = "--bad" ] && bad=1

passed=0
failed=0
record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1"
    fi
}

cell=$root/rtl/common/ebr_sdp.sv
model=$root/tests/top/models/DP16KD.sv
bench=$here/tb_ebr_sdp.sv

# width, depth, write period, read period and read offset in ps
configurations=(
    "36 512 8000 5988 1237"
    "32 1536 7000 10664 3"
    "32 3584 5988 5988 2999"
    "20 256 10000 4000 1"
)
[ -n "$bad" ] && configurations=("32 1536 7000 10664 3")
plusargs=()
[ -n "$bad" ] && plusargs=(+bad)

result_of() {
    grep -q "^RESULT pass" "$1"
}

for configuration in "${configurations[@]}"; do
    read -r width depth write_period read_period offset <<< "$configuration"
    name=${depth}x${width}

    # Verilator
    folder=verilator_$name
    if verilator --binary --timing -Wno-lint -Wno-style --timescale 1ps/1fs -j 2 --top-module tb_ebr_sdp \
        -GWIDTH="$width" -GDEPTH="$depth" -GWRITE_PERIOD="$write_period" -GREAD_PERIOD="$read_period" \
        -GREAD_OFFSET="$offset" "$cell" "$model" "$bench" -Mdir "$folder" -o sim > "$folder.build.log" 2>&1; then
        timeout 120 "$folder/sim" "${plusargs[@]}" > "$folder.log" 2>&1
        result_of "$folder.log"
        status=$?
        record "verilator $name: $(grep -h '^ebr_sdp' "$folder.log")" $status
    else
        tail -20 "$folder.build.log"
        record "verilator $name: build failed" 1
    fi

    # Icarus
    image=icarus_$name
    if iverilog -g2012 -s tb_ebr_sdp -o "$image.vvp" -Ptb_ebr_sdp.WIDTH="$width" -Ptb_ebr_sdp.DEPTH="$depth" \
        -Ptb_ebr_sdp.WRITE_PERIOD="$write_period" -Ptb_ebr_sdp.READ_PERIOD="$read_period" \
        -Ptb_ebr_sdp.READ_OFFSET="$offset" "$cell" "$model" "$bench" > "$image.build.log" 2>&1; then
        timeout 300 vvp -n "$image.vvp" "${plusargs[@]}" > "$image.log" 2>&1
        result_of "$image.log"
        status=$?
        record "icarus $name: $(grep -h '^ebr_sdp' "$image.log")" $status
    else
        tail -20 "$image.build.log"
        record "icarus $name: build failed" 1
    fi
done

# pins and parameters against Yosys's mapping of ram_sdp, and a deep memory's blocks
mapped=$cell
if [ -n "$bad" ]; then
    mapped=$build/ebr_sdp_swapped.sv
    sed -e 's/\.DOA\([0-9]*\)(/.DOX\1(/g' -e 's/\.DOB\([0-9]*\)(/.DOA\1(/g' -e 's/\.DOX\([0-9]*\)(/.DOB\1(/g' \
        "$cell" > "$mapped"
    cmp -s "$cell" "$mapped" && { echo "the planted swap did not change the cell"; exit 1; }
fi

yosys -q -l ram_sdp.log -p "read_slang $root/rtl/common/ram_sdp.sv --top ram_sdp -G WIDTH=36 -G DEPTH=512 \
    -G OUTPUT_REGISTER=1; synth_ecp5 -nowidelut -top ram_sdp; write_json ram_sdp.json" > /dev/null 2>&1
status=$?
for depth in 512 3584; do
    [ $status -eq 0 ] || break
    yosys -q -l ebr_sdp_$depth.log -p "read_slang $mapped -v $cells/cells_sim.v --allow-lib-module-redef \
        -I $cells --top ebr_sdp -G WIDTH=36 -G DEPTH=$depth; synth_ecp5 -nowidelut -top ebr_sdp; \
        write_json ebr_sdp_$depth.json" > /dev/null 2>&1
    status=$?
done
if [ $status -eq 0 ]; then
    python3 "$here/compare_mapping.py" ram_sdp.json ebr_sdp_512.json ebr_sdp_3584.json 7 > mapping.log 2>&1
    status=$?
    cat mapping.log
else
    echo "synthesis failed, see $build/*.log"
fi
record "DP16KD pins and parameters" $status

echo "ebr_sdp: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
