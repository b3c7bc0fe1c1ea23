#!/bin/bash
# Unit testbench on the unit's synthesized netlist: tests/unit/netlist/run.sh <unit> [--short-pipeline]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=${1:-}
cells=/usr/local/share/yosys/ecp5

case $unit in
    channel_rebuild)
        design="rtl/mimo_pkg.sv rtl/common/mult18.sv rtl/common/ram_sdp.sv rtl/lane/channel_rebuild.sv"
        bench="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/common/ebr_sdp.sv rtl/lane/candidate_store.sv
               rtl/lane/channel_store.sv"
        multipliers=6 ;;
    correlation_engine)
        design="rtl/mimo_pkg.sv rtl/common/mult18.sv rtl/lane/correlation_engine.sv"
        bench="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/common/sync_bits.sv rtl/common/pulse_cross.sv
               rtl/common/handshake_cross.sv rtl/lane/channel_store.sv rtl/lane/matrix_store.sv"
        multipliers=12 ;;
    *)
        echo "usage: tests/unit/netlist/run.sh channel_rebuild|correlation_engine [--short-pipeline] [--ebr-register]" >&2
        exit 2 ;;
esac

# --short-pipeline takes one register out of the multiplier model's pipeline
# and --ebr-register turns on every block RAM output register, and either must fail
defines=()
name=$unit
for option in "${@:2}"; do
    case $option in
        --short-pipeline) defines+=(-DMULT18X18D_SHORT_PIPELINE); name=${name}_short ;;
        --ebr-register) defines+=(-DDP16KD_EXTRA_REGISTER); name=${name}_ebr ;;
        *) echo "unknown option $option" >&2; exit 2 ;;
    esac
done

build=$root/build/netlist/$name
fail() {
    echo "$1" >&2
    echo "$unit netlist: 0 passed, 1 failed"
    exit 1
}

cd "$root" || exit 1
for file in $design $bench "$cells/cells_bb.v" "$cells/cells_sim.v" tests/unit/models/MULT18X18D.sv \
    tests/unit/netlist/DP16KD.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# netlist
TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "read_slang $design -v $cells/cells_bb.v --allow-lib-module-redef \
    --top $unit; synth_ecp5 -nowidelut -top $unit; tee -q -o $build/stat.txt stat; \
    write_verilog -noattr $build/$unit.v" >/dev/null 2>&1 \
    || { tail -n 20 "$build/yosys.log" >&2; fail "synthesis failed"; }
python3 flow/check_synth.py "$build/stat.txt" --multipliers $multipliers || fail "multiplier count"

# vectors from the model
python3 tests/unit/vectors.py "$unit" "$build/vectors" --drops 0 >"$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log" >&2; fail "vector generation failed"; }

# The netlist takes the ECP5 library models and our own MULT18X18D and
# DP16KD. The library has no MULT18X18D, and its DP16KD is an empty blackbox
# whose outputs are never driven. Our models must come before cells_sim.v,
# because Verilator keeps the first of two modules with one name.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --build-jobs 2 -j 2 "${defines[@]}" -I"$cells" -Irtl --top-module tb_$unit -Mdir "$build/obj" -o sim \
    flow/lint.vlt $bench "$build/$unit.v" tests/unit/models/MULT18X18D.sv tests/unit/netlist/DP16KD.sv \
    "$cells/cells_sim.v" \
    "tests/unit/$unit/tb_$unit.sv" >"$build/verilator.log" 2>&1 \
    || { tail -n 30 "$build/verilator.log" >&2; fail "verilator build failed"; }

timeout 300 "$build/obj/sim" +verilator+rand+reset+2 +verilator+seed+5 +vectors="$build/vectors/vectors.txt" \
    >"$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log" | grep -v "^$unit: "
[ $status -eq 124 ] && fail "time-out after 300 s"
result=$(grep -E "^$unit: [0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
[ $status -eq 0 ] || fail "simulation exit $status"
echo "$unit netlist: ${result#"$unit: "}"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
