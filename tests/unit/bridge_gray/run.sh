#!/bin/sh
# Speed bridge Gray conversion unit test: formal proof, then broken copies that must fail
#
# Usage: run.sh [BUILD]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/bridge_gray
. "$root/tests/unit/formal_common.sh"

design=$root/rtl/core/rx_bridge.sv
checker=bridge_gray_formal
sby_file=$here/bridge_gray.sby
harness="$here/bridge_gray_formal.sv $root/rtl/core/cells/dlrx_sync.sv $root/rtl/core/cells/dlrx_ram_2clk.sv
         $root/rtl/core/cells/dlrx_ram_lut.sv"
build=${1:-${UNIT_BUILD:-$root/build/unit/bridge_gray}}/formal
mkdir -p "$build"

finish() {
  echo "bridge_gray unit test: $1"
  [ "$1" = PASS ]
}

formal_tools || { finish FAIL; exit 1; }

# Prove the bridge
echo "== formal proof of the two-step Gray conversion"
formal_proof || { finish FAIL; exit 1; }

# Break copies of the bridge, each of which must fail every property listed
status=0

# End each group's parity one bit below the top of its group
formal_mutant group_boundary every 'check_frame check_length check_frame_gray check_length_gray' \
  's/\(j < (i \/ GROUP + 1) \* GROUP\);/\1 - 1;/'

# Leave out the top group, which only the 13-bit frame pointer has
formal_mutant top_group every 'check_frame check_frame_gray' \
  's/\(for (int g = i \/ GROUP + 1; g \* GROUP \)<= AW;/\1< AW;/'

# Add the length pointer's groups from the synchronized value, not the partial parities
formal_mutant length_stage every 'check_length check_length_gray' \
  's/\(add_groups((AW+1)'"'"'(length_read\)_partial_at_write)/\1_gray_at_write)/'

# Convert the frame pointer in one cycle, which is right a cycle early
formal_mutant one_cycle every 'check_frame check_frame_gray' \
  's/\(read_pointer_at_write <= \)add_groups(read_partial_at_write);/\1add_groups(group_parity(read_gray_at_write));/'

# Take the length queue's Gray code at the data pointers' width and cut it,
# as before the fix, which sends 512 in place of 0 at the wrap. The wrap is
# 1,024 commits from reset, beyond the base case, so this copy must fail the
# induction step on the sent code and must not be proved.
echo "== formal mutant wide_increment, expecting sent_length_write_gray to fail the induction step"
work=$build/mutant_wide_increment
rm -rf "$work"
mkdir -p "$work"
sed 's/to_gray((AW+1)'"'"'(length_write_next))/to_gray((AW+1)'"'"'(length_write_pointer + 1'"'"'b1))/' \
  "$design" > "$work/rx_bridge.sv"
if cmp -s "$design" "$work/rx_bridge.sv"; then
  echo "  the edit no longer matches rx_bridge.sv"
  status=1
else
  formal_check "$work"
  grep -E 'failed assertion|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" = PASS ] || ! grep -q 'induction: .*Assert failed in bridge_gray_formal: sent_length_write_gray' "$work/sby.log"; then
    echo "  the copy gave $result without an induction failure of sent_length_write_gray, log in $work/sby.log"
    status=1
  fi
fi

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
