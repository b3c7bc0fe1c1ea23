#!/bin/bash
# Four-state run of the greedy selector in Icarus: tests/unit/greedy_selector_smoke/run.sh [--bad | --early]
# --bad flips one expected word and --early checks outputs before the first reset edge; both must fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mode=${1:-}
build=$root/build/unit/greedy_selector_smoke
case $mode in
    ""|--bad|--early) ;;
    *) echo "unknown option $mode" >&2; exit 2 ;;
esac

fail() {
    echo "$1" >&2
    echo "greedy_selector_smoke: 0 passed, 1 failed"
    exit 1
}

mkdir -p "$build"
cd "$root" || exit 1
vectors=$build/vectors
[ "$mode" = "--bad" ] && vectors=$build/vectors_bad
python3 tests/unit/vectors.py greedy_selector "$vectors" ${mode/--early/} >"$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log" >&2; fail "vector generation failed"; }

sources="rtl/mimo_pkg.sv rtl/common/ram_sdp.sv rtl/lane/rsqrt_unit.sv rtl/lane/greedy_selector_lane.sv
         rtl/lane/greedy_selector.sv tests/unit/greedy_selector_smoke/tb_greedy_selector_smoke.sv"
for file in $sources; do
    [ -f "$file" ] || fail "missing $file"
done
iverilog -g2012 -o "$build/sim.vvp" $sources >"$build/iverilog.log" 2>&1 \
    || { tail -n 20 "$build/iverilog.log" >&2; fail "iverilog build failed"; }

timeout 300 vvp -n "$build/sim.vvp" +vectors="$vectors/vectors.txt" ${mode:+${mode/--early/+early}} \
    >"$build/sim.log" 2>&1
status=$?
grep -v '^greedy_selector_smoke: ' "$build/sim.log" | grep -v '\$finish called'
[ $status -eq 124 ] && fail "time-out after 300 s"
result=$(grep -E '^greedy_selector_smoke: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line (exit $status)"
echo "$result"
[[ $result =~ \ 0\ failed$ ]] && [[ ! $result =~ :\ 0\ passed ]]
