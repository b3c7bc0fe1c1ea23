#!/bin/bash
# Out-of-context run of one lane at 125 MHz: flow/ooc_lane.sh NAME SEED...
set -uo pipefail
name=${1:?run name}
shift
seeds=("${@:-1}")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/ooc/lane/$name
mkdir -p "$out"
ecp5=/usr/local/share/yosys/ecp5
rtl=$(echo rtl/mimo_pkg.sv rtl/lane/zf_pkg.sv rtl/common/*.sv $(ls rtl/lane/*.sv | grep -v zf_pkg))

yosys -q -l "$out/synth.log" -p "read_slang $rtl -v $ecp5/cells_bb.v -v $ecp5/cells_sim.v \
    --allow-lib-module-redef -I $ecp5 --top lane; synth_ecp5 -nowidelut -top lane -json $out/lane.json; \
    tee -q -o $out/stat.txt stat" || exit 1

# --freq 125 sets dp_clk, sel_clk and rx_clk alike. A seed that has not
# finished after 30 minutes is stopped and counts as failed. The EBRs are
# fixed first, because the static placer does not legalise them alone.
run_seed() {
    local seed=$1
    local dir=$out/seed$seed
    mkdir -p "$dir"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
        --json "$out/lane.json" --placer static --threads 1 --freq 125 --seed "$seed" \
        --pre-place flow/ooc_lane_anchor.py \
        --report "$dir/report.json" --detailed-timing-report --log "$dir/nextpnr.log" -q
    echo "nextpnr exit $?" > "$dir/status.txt"
    python3 flow/run_summary.py "$dir/report.json" --log "$dir/nextpnr.log" --targets dp_clk sel_clk rx_clk \
        > "$dir/summary.txt" 2>&1
    echo "summary exit $?" >> "$dir/status.txt"
}

# two seeds at a time
pids=()
for seed in "${seeds[@]}"; do
    run_seed "$seed" &
    pids+=($!)
    if [ ${#pids[@]} -ge 2 ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
    fi
done
wait

grep -A12 "Number of cells" "$out/stat.txt" | head -20
status=0
for seed in "${seeds[@]}"; do
    echo "== $name seed $seed: $(tr '\n' ' ' < "$out/seed$seed/status.txt")"
    cat "$out/seed$seed/summary.txt"
    grep -q "summary exit 0" "$out/seed$seed/status.txt" || status=1
done
exit $status
