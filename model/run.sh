#!/bin/sh
# Model verifier run

binary=$1
expect=$2
limit=$3
message=${4:-}
name=$(basename "$binary")
log=$binary.log

echo "$name: running, limit $limit s"
start=$(date +%s)
timeout "$limit" "$binary" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep 'states, .* rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
failure=$( { grep -m 1 -E 'liveness property .* violated|cover .* not hit' "$log";
             grep -A 2 'error trace for the error' "$log" | sed -n 3p; } |
           head -n 1 | sed 's/^[[:space:]]*//')

# A run that is cut off proves nothing either way.
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, did not complete within $limit s (log $log)"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "$name: PASS, $explored, $seconds s wall"
        grep 'cover .* hit' "$log" | sed "s/^[[:space:]]*/$name:   /"
        exit 0
    fi
    echo "$name: FAIL, exit $status, $failure (log $log)"
    exit 1
fi

# A broken variant passes only if it fails on the property it was made for.
if [ "$status" -eq 1 ] && echo "$failure" | grep -qE "$message"; then
    steps=$(grep -c 'fired\.$' "$log")
    echo "$name: caught as expected, $failure"
    echo "$name:   counterexample of $steps steps, $explored, $seconds s wall (log $log)"
    exit 0
fi
echo "$name: FAIL, broken variant not caught as expected (exit $status, ${failure:-no error}) (log $log)"
exit 1
