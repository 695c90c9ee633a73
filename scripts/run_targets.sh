#!/bin/sh
# Make each target in turn and count the results
set -u

[ "$#" -gt 0 ] || { echo "usage: run_targets.sh TARGET ..."; exit 2; }
make=${MAKE:-make}
made=""
passed=0
failed=0
names=""

for target in "$@"; do
  echo "test: make $target"

  # Mark the targets already made as old, so that a later target does not make
  # them again (pack would otherwise synthesize a second time).
  old=""
  for name in $made; do
    old="$old -o $name"
  done

  if $make $old "$target"; then
    passed=$((passed + 1))
    made="$made $target"
    echo "test: $target passed"
  else
    failed=$((failed + 1))
    names="$names $target"
    echo "test: $target FAILED"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "test: $passed passed, $failed failed (${names# })"
  exit 1
fi
echo "test: $passed passed, 0 failed"
