#!/bin/bash
# Smoke test of slot timing, reference monitor and link sequencer: run.sh [--bad]
# --bad feeds each case an input that its checks must reject.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/timing/timing_smoke
mkdir -p "$build"
cd "$build" || exit 1

mode=${1:-}
case $mode in
    ""|--bad) ;;
    *) echo "usage: tests/unit/timing_smoke/run.sh [--bad]" >&2; exit 2 ;;
esac

fail() {
    echo "$1"
    echo "timing_smoke: 0 passed, 1 failed"
    exit 1
}

# The locked group runs 10 slots per second and the outage group 2, so one
# build each. The sweep group has the locked group's seconds.
for group in locked outages sweeps; do
    long=0
    sweeps=0
    [ $group = outages ] && long=1
    [ $group = sweeps ] && sweeps=1
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_timing \
        -GLONG_OUTAGES=$long -GSWEEPS=$sweeps -Mdir obj_$group \
        "$root"/rtl/common/sync_bits.sv "$root"/rtl/common/reset_sync.sv \
        "$root"/rtl/common/pulse_cross.sv "$root"/rtl/common/handshake_cross.sv \
        "$root"/rtl/mimo_pkg.sv "$root"/rtl/timing/*.sv "$root"/tests/unit/timing_smoke/tb_timing.sv \
        -o sim > build_$group.log 2>&1 || { tail -20 build_$group.log; fail "timing_smoke: $group build failed"; }
done

passed=0
failed=0
for group in locked outages sweeps; do
    log=run_$group${mode:+_bad}.log
    timeout 170 ./obj_$group/sim ${mode:++bad} > "$log" 2>&1
    status=$?
    grep -v "^-" "$log"
    result=$(grep -E "^timing_smoke $group: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
    [ -n "$result" ] || fail "timing_smoke: no result line from the $group group (exit $status)"
    group_passed=$(sed -E 's/.*: ([0-9]+) passed.*/\1/' <<<"$result")
    group_failed=$(sed -E 's/.* ([0-9]+) failed$/\1/' <<<"$result")

    if [ "$mode" = "--bad" ]; then
        # Every case of the outage group has its own bad input, and so has
        # every sweep case after the first lock. In the locked group no pair
        # can lock, so the run as a whole must fail.
        if [ $status -ne 0 ] && [ "$group_failed" -gt 0 ] && grep -q FAIL "$log" \
                && { [ $group = locked ] || [ "$group_passed" -eq 0 ] \
                     || { [ $group = sweeps ] && [ "$group_passed" -eq 1 ]; }; }; then
            echo "$group group: the bad inputs failed as they must"
            passed=$((passed + 1))
        else
            echo "$group group: a bad input was not caught ($result)"
            failed=$((failed + 1))
        fi
    else
        passed=$((passed + group_passed))
        failed=$((failed + group_failed))
        [ $status -eq 0 ] || [ "$group_failed" -gt 0 ] || failed=$((failed + 1))
    fi
done

echo "timing_smoke${mode:+ $mode}: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
