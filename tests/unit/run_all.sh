#!/bin/bash
# Every unit testbench, then each again on its flipped vector, which must fail
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
units=${*:-rsqrt_unit channel_rebuild correlation_engine greedy_selector zf_solver}
passed=0
failed=0

for unit in $units; do
    output=$("$here/run.sh" "$unit")
    status=$?
    last=$(tail -n 1 <<<"$output")
    echo "$last"
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    normal_failed=$(sed -n 's/.* \([0-9]*\) failed$/\1/p' <<<"$last")

    # The flipped word must be caught by a mismatch, over and above any
    # failure of the normal run, rather than by a broken build.
    output=$("$here/run.sh" "$unit" --bad)
    status=$?
    last=$(tail -n 1 <<<"$output")
    bad_failed=$(sed -n 's/.* \([0-9]*\) failed$/\1/p' <<<"$last")
    if [ $status -ne 0 ] && [ -n "$bad_failed" ] && [ -n "$normal_failed" ] \
            && [ "$bad_failed" -gt "$normal_failed" ] && grep -q "^FAIL" <<<"$output"; then
        echo "$unit --bad: caught ($last)"
        passed=$((passed + 1))
    else
        echo "$unit --bad: NOT caught ($last)"
        failed=$((failed + 1))
    fi
done

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
