#!/bin/bash
# Every unit testbench, then each again on its flipped vector, which must fail
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
units=${*:-rsqrt_unit channel_rebuild correlation_engine greedy_selector zf_solver}
passed=0
failed=0

for unit in $units; do
    if "$here/run.sh" "$unit" | tail -n 1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi

    # The flipped word must be caught, and by a mismatch rather than a broken build.
    output=$("$here/run.sh" "$unit" --bad)
    status=$?
    last=$(tail -n 1 <<<"$output")
    if [ $status -ne 0 ] && [[ $last =~ ^$unit:\ [0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]] \
            && grep -q "^FAIL" <<<"$output"; then
        echo "$unit --bad: caught ($last)"
        passed=$((passed + 1))
    else
        echo "$unit --bad: NOT caught ($last)"
        failed=$((failed + 1))
    fi
done

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
