#!/usr/bin/env bash
# Prints a simulation's verdict line and fails unless it passed: sim_verdict.sh NAME LOG EXIT_STATUS
name=$1
log=$2
status=$3

verdict=$(grep -h "^$name: \(pass\|fail\)" "$log" 2>/dev/null | tail -1)
if [ -z "$verdict" ]; then
    verdict="$name: fail: the simulator stopped (exit $status) without a verdict, see $log"
elif [ "$status" != 0 ] && [[ $verdict == "$name: pass"* ]]; then
    verdict="$name: fail: the simulator exited with $status after a pass, see $log"
fi

echo "$verdict"
[[ $verdict == "$name: pass"* ]]
