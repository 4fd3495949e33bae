#!/bin/sh
# ==============================================================================
# run_model.sh             Run one rumur verifier and judge its log
# ==============================================================================

set -u

if [ $# -lt 4 ] || { [ "$1" = fail ] && [ $# -lt 5 ]; }; then
    echo "usage: run_model.sh pass|fail VERIFIER LOG SECONDS [EXPECTED_ERROR]" >&2
    exit 2
fi

mode=$1
verifier=$2
log=$3
limit=$4
expected=${5:-}
name=$(basename "$verifier" .verifier)

if [ ! -x "$verifier" ]; then
    echo "$name: FAIL, no verifier at $verifier"
    exit 1
fi

timeout "$limit" "$verifier" > "$log" 2>&1
status=$?

summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
found=$(grep -A 2 -m 1 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$found" ]; then
    found=$(grep -m 1 -E 'violated|not hit' "$log" | sed 's/^[[:space:]]*//')
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $status -eq 124 ]; then
    echo "$name: FAIL, undecided after $limit s (log $log)"
    exit 1
fi

case $mode in
pass)
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$name: FAIL, exit $status: ${found:-no result line} (log $log)"
        exit 1
    fi
    echo "$name: pass, $summary"
    ;;
fail)
    if [ $status -eq 0 ]; then
        echo "$name: FAIL, seeded fault not caught, $summary"
        exit 1
    fi
    if ! grep -q 'error(s) found' "$log"; then
        echo "$name: FAIL, exit $status without a result (log $log)"
        exit 1
    fi
    if ! printf '%s\n' "$found" | grep -Eq "$expected"; then
        echo "$name: FAIL, stopped by another check: $found"
        exit 1
    fi
    echo "$name: seeded fault caught: $found, $summary"
    ;;
*)
    echo "run_model.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
