#!/usr/bin/env bash
# sim_check.sh NAME LOG SECONDS COMMAND..
# Runs a simulation, shows its own lines and passes only on exit 0 with a "NAME PASS" line.
name=$1
log=$2
seconds=$3
shift 3

timeout "$seconds" "$@" > "$log" 2>&1
status=$?
grep -v -e 'warning:' -e '^poppy: ' "$log" | grep -v "^$name \(PASS\|FAIL\)"
if [ $status -eq 0 ] && grep -q "^$name PASS" "$log"; then
    grep "^$name PASS" "$log"
    exit 0
fi
if grep -q "^$name FAIL" "$log"; then
    grep "^$name FAIL" "$log"
elif [ $status -eq 124 ]; then
    echo "$name FAIL: no verdict after $seconds s (log $log)"
else
    echo "$name FAIL: simulator exit $status without a verdict (log $log)"
fi
exit 1
