#!/bin/sh
# all resets together at their minimum lengths from a random start, then the first access, the reset
# sweeps and traffic (run resets), for three seeds
cd "$(dirname "$0")/.." || exit 2
files=${RANDOM_START_FILES:-tb/lagos_dmx_tb.f}
period=${PERIOD_NS:-0.941}
failed=0
for seed in 1 2 3; do
  log=$(tools/random_start_sim.sh "$files" "$seed" +test=resets +seed="$seed" +period_ns="$period" 2>&1)
  status=$?
  printf '%s\n' "$log" | grep -E 'BENCH|FIGURE|alignment at'
  if [ "$status" -eq 0 ] && printf '%s\n' "$log" | grep -qx 'BENCH PASS' && ! printf '%s\n' "$log" | grep -q 'BENCH FAIL'; then
    echo "PASS random start $seed"
  else
    echo "FAIL random start $seed (exit $status)"
    failed=1
  fi
done
exit $failed
