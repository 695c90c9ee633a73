#!/bin/sh
# Run the bench tools' tests, one pytest run per folder
set -u

python=${PYTHON:-python3}
build=${BUILD:-build}
mark=${BENCH_MARK:-not full}
failed=""
passed=0

for area in "$@"; do
  folder=tests/bench/$area
  if [ ! -d "$folder" ]; then
    echo "bench: $folder is missing"
    failed="$failed $area"
    continue
  fi

  # run one folder, whose conftest names its own fixtures
  echo "bench: $folder ($mark)"
  PYTHONPATH=bench:model DLRX_BUILD=$build "$python" -m pytest -q -m "$mark" "$folder"
  status=$?

  # pytest exits 5 when the mark selects nothing, which is a failure here
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "bench: $folder failed with exit $status"
    failed="$failed $area"
  fi
done

echo "bench: $passed folders passed, failed:${failed:- none}"
[ -z "$failed" ]
