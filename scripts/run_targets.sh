#!/bin/sh
# Make the targets of each lane in turn, the lanes side by side, and count the results
set -u

[ "$#" -gt 0 ] || { echo "usage: run_targets.sh \"TARGET ... [VARIABLE=VALUE ...]\" ..."; exit 2; }
make=${MAKE:-make}
logs=${LOGS:-build/test}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)
rm -rf "$logs"/*.log "$logs"/*.result "$logs/printing"

# Write the processor seconds of the finished children of this shell. The
# shell's own times builtin gives them, but not inside a command substitution,
# which runs in a new process.
processor_seconds() {
  times > "$1.times"
  awk 'NR == 2 {
    total = 0
    for (field = 1; field <= 2; field++) {
      split($field, part, "m")
      total += part[1] * 60 + part[2]
    }
    printf "%.0f\n", total
  }' "$1.times" > "$1"
  rm -f "$1.times"
}

# print a finished target's log whole, one target at a time
print_log() {
  until mkdir "$logs/printing" 2>/dev/null; do
    sleep 1
  done
  cat "$1"
  echo "test: $2"
  rmdir "$logs/printing"
}

run_lane() {
  lane=$1
  settings=""
  targets=""
  for word in $lane; do
    case $word in
      *=*) settings="$settings $word" ;;
      *) targets="$targets $word" ;;
    esac
  done

  made=""
  for target in $targets; do
    # Mark the targets that this lane has made as old, so that a later target
    # does not make them again (pack would otherwise synthesize a second time).
    old=""
    for name in $made; do
      old="$old -o $name"
    done

    echo "test: make $target$settings started"
    started=$(date +%s)
    processor_seconds "$logs/$target.cpu"
    read -r before < "$logs/$target.cpu"
    if $make $old "$target" $settings > "$logs/$target.log" 2>&1; then
      result=passed
    else
      result=FAILED
    fi
    processor_seconds "$logs/$target.cpu"
    read -r after < "$logs/$target.cpu"
    rm -f "$logs/$target.cpu"
    made="$made $target"
    echo "$result" > "$logs/$target.result"
    print_log "$logs/$target.log" "$target $result in $(($(date +%s) - started)) s, $((after - before)) s of processor time"
  done
}

started=$(date +%s)
lanes=""
for lane in "$@"; do
  run_lane "$lane" &
  lanes="$lanes $!"
done
for lane in $lanes; do
  wait "$lane"
done

passed=0
failed=0
names=""
for lane in "$@"; do
  for target in $lane; do
    case $target in
      *=*) continue ;;
    esac
    if [ "$(cat "$logs/$target.result" 2>/dev/null)" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      names="$names $target"
    fi
  done
done

seconds=$(($(date +%s) - started))
if [ "$failed" -ne 0 ]; then
  echo "test: $passed passed, $failed failed (${names# }) in $seconds s"
  exit 1
fi
echo "test: $passed passed, 0 failed in $seconds s"
