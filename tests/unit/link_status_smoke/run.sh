#!/bin/bash
# Smoke test of the status receivers and link_status: run.sh [--bad]
# --bad flips one expected counter, and runs each planted copy of the RTL
# below; every one of them must fail.
set -uo pipefail

case ${1:-} in
    ""|--bad) ;;
    *) echo "usage: tests/unit/link_status_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/link_status_smoke
build=$root/build/unit/link_status_smoke
mkdir -p "$build"
cd "$build" || exit 1

# name, file, original text, planted text
plants=(
    "parity|link_status.sv|word_valid[l] && ^word[l];|word_valid[l] && !(^word[l]);"
    "absorb|status_receiver.sv|word_valid    <= !link_reset_seen && |word_valid    <= "
    "lost|link_status.sv|silence == LIMIT_NEXT;|silence == LIMIT_NEXT - 1'b1;"
    "quiet|status_receiver.sv|receive_state <= QUIET;|receive_state <= IDLE;"
)

# run one build: name, folder of the RTL, extra simulator arguments
run() {
    local name=$1 rtl=$2
    shift 2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_link_status \
        -Mdir "obj_$name" "$root"/rtl/common/sync_bits.sv "$rtl"/status_receiver.sv \
        "$rtl"/link_status.sv "$here"/tb_link_status.sv -o sim > "build_$name.log" 2>&1 \
        || { tail -20 "build_$name.log"; echo "link_status_smoke $name: build failed"; return 2; }
    timeout 300 "./obj_$name/sim" "$@" > "run_$name.log" 2>&1
    local status=$?
    grep -v "^-" "run_$name.log"
    grep -qE "^link_status_smoke: [0-9]+ passed, [0-9]+ failed$" "run_$name.log" \
        || { echo "link_status_smoke $name: no result line (exit $status)"; return 2; }
    return $status
}

if [ "${1:-}" != "--bad" ]; then
    run plain "$root/rtl/link"
    status=$?
    [ $status -eq 0 ] || echo "link_status_smoke: failed"
    exit $status
fi

caught=0
missed=0
run flipped "$root/rtl/link" +bad
status=$?
if [ $status -eq 1 ] || { [ $status -ne 0 ] && [ $status -ne 2 ]; }; then
    caught=$((caught + 1))
else
    echo "link_status_smoke: the flipped expectation was not caught"
    missed=$((missed + 1))
fi

for plant in "${plants[@]}"; do
    IFS='|' read -r name file original planted <<<"$plant"
    mkdir -p "rtl_$name"
    cp "$root"/rtl/link/status_receiver.sv "$root"/rtl/link/link_status.sv "rtl_$name"/
    python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(a, b, 1))' \
        "rtl_$name/$file" "$original" "$planted"
    if cmp -s "$root/rtl/link/$file" "rtl_$name/$file"; then
        echo "link_status_smoke: plant $name did not apply to $file"
        missed=$((missed + 1))
        continue
    fi
    run "$name" "$PWD/rtl_$name"
    status=$?
    if [ $status -ne 0 ] && [ $status -ne 2 ]; then
        echo "plant $name: caught"
        caught=$((caught + 1))
    else
        echo "link_status_smoke: plant $name was not caught (exit $status)"
        missed=$((missed + 1))
    fi
done

echo "link_status_smoke --bad: $caught caught, $missed missed"
[ $missed -eq 0 ]
