#!/bin/sh
# MOVES window check of the testbench
#
# Usage: moves_window_check.sh BUILD CASES BLOCKS
# Runs the cases whose pairs move through the DELAYF model and the chip model,
# each as generated and with every MOVES window opened 2 us late. The first
# must pass and the second must fail on pattern errors of a moving lane.
set -u

build=${1:?usage: moves_window_check.sh BUILD CASES BLOCKS}
cases=${2:?usage: moves_window_check.sh BUILD CASES BLOCKS}
blocks=${3:?usage: moves_window_check.sh BUILD CASES BLOCKS}
python=${PYTHON:-python3}
root=$(cd "$(dirname "$0")/../.." && pwd)
failed=0

for name in lane_trim_delayf_map lane_trims_each_mode; do
  echo "moves window: $name as generated"
  if ! "$python" "$root/tests/tb/run_cases.py" --build "$build" --cases "$cases" --blocks "$blocks" --jobs 1 \
      "$name" > "$build/moves_window_$name.log" 2>&1; then
    echo "moves window: $name FAILED as generated, see $build/moves_window_$name.log"
    failed=$((failed + 1))
    continue
  fi

  echo "moves window: $name with every MOVES window 2 us late"
  "$python" "$root/tests/tb/run_cases.py" --build "$build" --cases "$cases" --blocks "$blocks" --jobs 1 \
    --plusarg moves_late_ns=2000 "$name" > "$build/moves_window_${name}_late.log" 2>&1
  first=$(grep -m 1 -E "tb: ERROR .*mode: (lvds_data|lvds_frame)|lvds_clk pulse" "$build/logs-moves_late_ns/$name.log")
  [ -n "$first" ] && grep -q "^FAIL $name " "$build/moves_window_${name}_late.log" \
    && echo "moves window: $name fails as it must: ${first#tb: }" && continue
  echo "moves window: $name PASSED with late windows, or failed on something else, see $build/logs-moves_late_ns/$name.log"
  failed=$((failed + 1))
done

[ "$failed" -eq 0 ] || { echo "moves window: FAIL, $failed of 2 cases"; exit 1; }
echo "moves window: PASS, both cases fail with late windows"
