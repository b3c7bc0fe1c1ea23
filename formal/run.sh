#!/bin/sh
# Build and run one model variant: run.sh <model> <variant> <build folder>
model=$1
variant=$2
build=$3
name=${model}_${variant}
options=options/$name.m
limit=${MODEL_TIME_LIMIT:-300}

if [ ! -f "$model.m" ] || [ ! -f "$options" ]; then
    echo "$name: FAIL, missing $model.m or $options"
    exit 1
fi
expect=$(sed -n 's/^-- expect: //p' "$options")
if [ -z "$expect" ]; then
    echo "$name: FAIL, no expect line in $options"
    exit 1
fi

mkdir -p "$build"
cat "$options" "$model.m" > "$build/$name.m"
if ! rumur --threads 1 --deadlock-detection off --output "$build/$name.c" "$build/$name.m" \
        > "$build/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur did not generate the verifier (see $build/$name.rumur.log)"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL, the verifier did not compile (see $build/$name.cc.log)"
    exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
found=$(grep -A 2 -E "^The following is the error trace|^[[:space:]]*liveness property .* violated" "$build/$name.log" \
        | sed -n 's/^[[:space:]]*\(invariant "\(.*\)" failed\|liveness property "\(.*\)" violated:\|\([a-z].*\)\)$/\2\3\4/p' \
        | grep -v "^The following" | head -n 1)

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi
if [ -z "$states" ]; then
    echo "$name: FAIL, no state count in $build/$name.log (exit status $status)"
    exit 1
fi

if [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: pass, $states states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, \"$found\" after $states states, $seconds s (trace in $build/$name.log)"
    exit 1
fi

if [ $status -ne 0 ] && [ "$found" = "$expect" ]; then
    echo "$name: found \"$found\" as expected, $states states, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected \"$expect\", got \"${found:-no error}\" (exit status $status, $states states)"
exit 1
