#!/bin/sh
# SDRAM ready flags, formal check
#
# Usage: formal.sh [--mutant] [BUILD]
# With --mutant the check runs on broken copies of the controller, and each must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sdram
controller=$root/rtl/core/sdram_controller.sv

mode=proof
label="formal proof"
if [ "${1:-}" = --mutant ]; then
  mode=mutant
  label="formal check on broken copies"
  shift
fi
build=${1:-${UNIT_BUILD:-$root/build/unit/sdram}}/formal
mkdir -p "$build"

finish() {
  echo "$label: $1"
  [ "$1" = PASS ]
}

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" >/dev/null; then
    echo "formal: $tool is missing from this machine"
    finish FAIL
    exit 1
  fi
done

# Run the check on the controller copy in folder $1, which sby reads its files from,
# and leave its status in result
check() {
  cp "$here/sdram_flags.sby" "$here/sdram_flags_formal.sv" "$1/"
  (cd "$1" && sby -f -d run sdram_flags.sby) > "$1/sby.log" 2>&1
  result=ERROR
  [ -f "$1/run/status" ] && read -r result _ < "$1/run/status"
}

# Prove the controller
if [ $mode = proof ]; then
  echo "== formal proof of the ready flags"
  work=$build/proof
  rm -rf "$work"
  mkdir -p "$work"
  cp "$controller" "$work/sdram_controller.sv"
  check "$work"
  grep -E 'summary: |DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" = PASS ] && grep -q 'successful proof by k-induction' "$work/sby.log"; then
    finish PASS
  else
    echo "formal: the proof gave $result, log in $work/sby.log"
    finish FAIL
    exit 1
  fi
  exit 0
fi

# Break a copy of the controller with the sed script $3, then expect a
# counterexample from reset for one of the properties listed in $2
status=0
mutant() {
  echo "== formal mutant $1, expecting a counterexample for $(echo "$2" | sed 's/ / or /g')"
  work=$build/mutant_$1
  rm -rf "$work"
  mkdir -p "$work"
  sed "$3" "$controller" > "$work/sdram_controller.sv"
  if cmp -s "$controller" "$work/sdram_controller.sv"; then
    echo "  the edit no longer matches the controller"
    status=1
    return
  fi
  check "$work"
  grep -E 'failed assertion|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" != FAIL ]; then
    echo "  the mutant gave $result, log in $work/sby.log"
    status=1
  else
    found=0
    for property in $2; do
      grep -q "summary: *failed assertion sdram_flags_formal\.$property .* step [0-9]" "$work/sby.log" && found=1
    done
    if [ $found -eq 0 ]; then
      echo "  no counterexample from reset for $2"
      status=1
    fi
  fi
}

# Clear the hit flag unless a burst is taken, so that no ACTIVE makes a hit
mutant keep_hit 'check_hit' 's/^\( *keep_hit = \)hit_ready;/\11'"'"'b0;/'

# Let a READ, WRITE or ACTIVE at the command stage go unseen by precharge_ready
mutant precharge_stage 'check_precharge check_all' \
  's/\(precharge_zero_next\[b\] *= precharge_wait\[b\] <= 4'"'"'d1\) && !stage_loads_precharge\[b\];/\1;/'

# Take the open flag from the old burst's bank when a new burst is taken
mutant open_take 'check_open' \
  's/\(open_ready *<= \)choose_read ? open_next\[read_bank\] : open_next\[write_bank\];/\1open_next[burst_bank];/'

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
