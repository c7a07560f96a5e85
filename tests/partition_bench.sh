#!/bin/sh
# the partition's own bench, every scenario: file list, then the core period from PERIOD_NS
cd "$(dirname "$0")/.." || exit 2
files=${1:?file list}
log=$(tools/partition_bench_sim.sh "$files" +test=all +period_ns="${PERIOD_NS:-0.941}" 2>&1)
status=$?
printf '%s\n' "$log"
[ "$status" -eq 0 ] && [ "$(printf '%s\n' "$log" | tail -n 1)" = "BENCH PASS" ] && ! printf '%s\n' "$log" | grep -q 'BENCH FAIL'
