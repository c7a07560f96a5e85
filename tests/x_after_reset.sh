#!/bin/sh
# no control output may be unknown once the resets have acted
cd "$(dirname "$0")/.." || exit 2
log=$(tools/xcheck_sim.sh ${PERIOD_NS:+"+period_ns=$PERIOD_NS"} "$@" 2>&1)
status=$?
printf '%s\n' "$log"
[ "$status" -eq 0 ] && [ "$(printf '%s\n' "$log" | tail -n 1)" = "BENCH PASS" ]
