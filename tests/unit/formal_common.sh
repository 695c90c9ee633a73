# Formal proofs and broken copies, shared by the unit tests

# Fail unless every formal tool is on this machine
formal_tools() {
  for tool in sby yosys yosys-smtbmc yices-smt2; do
    if ! command -v "$tool" >/dev/null; then
      echo "formal: $tool is missing from this machine"
      return 1
    fi
  done
}

# Run the check on the design copy in folder $1 and leave its status in
# result. The caller sets design, checker, sby_file, harness (the other files
# that sby reads) and build first.
formal_check() {
  cp "$sby_file" $harness "$1/"
  (cd "$1" && TMPDIR=/tmp sby -f -d run "$(basename "$sby_file")") > "$1/sby.log" 2>&1
  result=ERROR
  [ -f "$1/run/status" ] && read -r result _ < "$1/run/status"
}

# Run the check on the design unchanged, in folder $build/$1
formal_unchanged() {
  work=$build/$1
  rm -rf "$work"
  mkdir -p "$work"
  cp "$design" "$work/"
  formal_check "$work"
}

# Prove the design unchanged, in folder $build/proof
formal_proof() {
  formal_unchanged proof
  grep -E 'summary: |DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" != PASS ] || ! grep -q 'successful proof by k-induction' "$work/sby.log"; then
    echo "formal: the proof gave $result, log in $work/sby.log"
    return 1
  fi
}

# Run the cover check of the design unchanged, in folder $build/cover, and
# expect every cover statement listed in $1 to be reached. A failure sets
# status to 1.
formal_cover() {
  formal_unchanged cover
  grep -E 'reached cover statement|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" != PASS ]; then
    echo "  the cover check gave $result, log in $work/sby.log"
    status=1
  fi
  for cover in $1; do
    if ! grep -q "summary: *reached cover statement $checker\.$cover .* step [0-9]" "$work/sby.log"; then
      echo "  $cover was not reached"
      status=1
    fi
  done
}

# Break a copy of the design with the sed script $4, then expect a
# counterexample from reset for the properties listed in $3, for any one of
# them or for every one as $2 says. A failure sets status to 1.
formal_mutant() {
  if [ "$2" = every ]; then joint=and; else joint=or; fi
  echo "== formal mutant $1, expecting a counterexample for $(echo "$3" | sed "s/ / $joint /g")"
  work=$build/mutant_$1
  rm -rf "$work"
  mkdir -p "$work"
  sed "$4" "$design" > "$work/$(basename "$design")"
  if cmp -s "$design" "$work/$(basename "$design")"; then
    echo "  the edit no longer matches $(basename "$design")"
    status=1
    return
  fi
  formal_check "$work"
  grep -E 'failed assertion|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" != FAIL ]; then
    echo "  the mutant gave $result, log in $work/sby.log"
    status=1
    return
  fi
  missing=
  found=0
  for property in $3; do
    if grep -q "summary: *failed assertion $checker\.$property .* step [0-9]" "$work/sby.log"; then
      found=1
    else
      missing="$missing $property"
    fi
  done
  if [ "$2" = every ] && [ -n "$missing" ]; then
    echo "  no counterexample from reset for$missing"
    status=1
  elif [ $found -eq 0 ]; then
    echo "  no counterexample from reset for $3"
    status=1
  fi
}
