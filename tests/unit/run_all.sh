#!/bin/bash
# Run the unit tests side by side, at most JOBS at a time, and report each result
set -u

build=${1:?usage: run_all.sh BUILD_FOLDER}
jobs=${JOBS:-8}
mkdir -p "$build"

# List the jobs, one per part where a test's usage line names parts that
# run apart, such as one per simulator.
tests=()
for script in tests/unit/*/run.sh; do
  name=$(basename "$(dirname "$script")")
  parts=$(sed -n 's/^# Usage: run.sh \[\([a-z_|]*\)|all\].*/\1/p' "$script" | tr '|' ' ')
  if [ -n "$parts" ]; then
    for part in $parts; do
      tests+=("$name:$part")
    done
  else
    tests+=("$name:")
  fi
done
echo "unit: ${#tests[@]} jobs, at most $jobs at a time"

declare -A running=()
failed=0
passed=0

# wait for one job and report it
collect() {
  local pid
  wait -n -p pid
  local status=$?
  local test=${running[$pid]}
  unset "running[$pid]"
  local label=${test%:}
  local file=${label/:/_}
  read -r real user system < "$build/$file.time"
  local processor
  processor=$(awk -v user="$user" -v kernel="$system" 'BEGIN { printf "%.0f", user + kernel }')
  if [ "$status" -eq 0 ]; then
    echo "unit: ${label/:/ in } passed in ${real%.*} s, $processor s of processor time"
    passed=$((passed + 1))
  else
    echo "unit: ${label/:/ in } FAILED in ${real%.*} s, last lines of $build/$file.log:"
    tail -n 15 "$build/$file.log" | sed 's/^/unit:   /'
    failed=$((failed + 1))
  fi
}

for test in "${tests[@]}"; do
  while [ "${#running[@]}" -ge "$jobs" ]; do
    collect
  done
  name=${test%%:*}
  part=${test#*:}
  label=${test%:}
  file=${label/:/_}
  echo "unit: starting ${label/:/ in }"
  (
    TIMEFORMAT='%R %U %S'
    time UNIT_BUILD="$build/$file" BUILD_DIR="$build/$file" bash "tests/unit/$name/run.sh" $part \
      > "$build/$file.log" 2>&1
  ) 2> "$build/$file.time" &
  running[$!]=$test
done
while [ "${#running[@]}" -gt 0 ]; do
  collect
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
