#!/bin/sh
# Runs the reset test from a random start state, then a four-state run, and
# passes only when both end with BENCH PASS and the simulator reports no error.
# Usage: tests/run_random_start.sh [SEED]
set -u
cd "$(dirname "$0")/.."

seed=${1:-1}
logs=${SIM_DIR:-build/sim}
echo "seed $seed"
status=0

for run in random-start four-state; do
  log="$logs/$(echo $run | tr - _)_$seed.log"
  if ! make -s -f tools/simulator.mk "bench-$run" SEED="$seed" SIM_DIR="$logs" > /dev/null 2>&1; then
    echo "$run run failed: $log"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "$run run did not pass: $log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "random start and four-state runs pass"
exit $status
