#!/bin/sh
# Lane trim gating unit test: formal proofs of the gating and of the delay cells, then broken copies that must fail
#
# Usage: run.sh [BUILD]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/trim_gating
. "$root/tests/unit/formal_common.sh"

base=${1:-${UNIT_BUILD:-$root/build/unit/trim_gating}}/formal
mkdir -p "$base"

finish() {
  echo "trim_gating unit test: $1"
  [ "$1" = PASS ]
}

# Write the check file $1 from $2 with the sed script $3, which must change it
derive_sby() {
  sed "$3" "$2" > "$1"
  if cmp -s "$2" "$1"; then
    echo "  the edit no longer matches $(basename "$2")"
    return 1
  fi
}

formal_tools || { finish FAIL; exit 1; }
status=0

# Break either unit of the gating check, the other files of the check being the harness
units="$root/rtl/core/framer_mode.sv $root/rtl/core/lane_trim.sv"

gating_design() {
  design=$1
  harness="$here/trim_gating_formal.sv $root/rtl/core/dlrx_pkg.sv $root/rtl/core/cells/dlrx_sync.sv
           $root/rtl/core/framer_lvds.sv"
  for unit in $units; do
    [ "$unit" = "$design" ] || harness="$harness $unit"
  done
}

checker=trim_gating_formal
sby_file=$here/trim_gating.sby
build=$base/gating
mkdir -p "$build"
gating_design "$root/rtl/core/lane_trim.sv"

# Prove the gating on lane_trim, the framer and its mode control
echo "== formal proof of the lane trim gating"
formal_proof || { finish FAIL; exit 1; }

# and again at 136 blocks, where the framer's data index is a bit wider
build=$base/gating_136
mkdir -p "$build"
sby_file=$build/trim_gating_136.sby
derive_sby "$sby_file" "$here/trim_gating.sby" 's/^read_slang -D SYNTHESIS /&-G BLOCKS=136 /' || { finish FAIL; exit 1; }
echo "== formal proof of the lane trim gating at 136 blocks"
formal_proof || { finish FAIL; exit 1; }
build=$base/gating

# Reach every cover statement, so that no property holds for want of a case
echo "== formal cover of the lane trim gating"
sby_file=$build/trim_gating_cover.sby
derive_sby "$sby_file" "$here/trim_gating.sby" 's/^mode prove$/mode cover/; s/^depth 24$/depth 40/' || { finish FAIL; exit 1; }
formal_cover 'return_after_move return_after_debt return_after_reset return_after_reopen held_in_normal held_over_reset'

# Drop the second opening of the trims, which no property needs, and expect
# the return after it to go unreached
echo "== formal cover without the second opening, expecting return_after_reopen unreached"
gating_design "$root/rtl/core/framer_mode.sv"
work=$build/cover_no_reopen
rm -rf "$work"
mkdir -p "$work"
sed "s/ : reopen_ready);/ : 1'b0);/" "$design" > "$work/framer_mode.sv"
if cmp -s "$design" "$work/framer_mode.sv"; then
  echo "  the edit no longer matches framer_mode.sv"
  status=1
else
  formal_check "$work"
  grep -E 'nreached cover|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* */  /'
  if [ "$result" != FAIL ] || ! grep -q "Unreached cover statement at $checker: return_after_reopen" "$work/sby.log"; then
    echo "  return_after_reopen was reached or the run gave $result, log in $work/sby.log"
    status=1
  fi
fi
sby_file=$here/trim_gating.sby

# Release a code held in normal mode at its register write
gating_design "$root/rtl/core/lane_trim.sv"
formal_mutant held_release every 'code_steady reached_steady normal_settled' \
  's/= moves_allowed && settled\[pair\] && pending\[pair\];/= settled[pair] \&\& pending[pair];/'

# Give a pair a new code before it has settled at its last one
formal_mutant unsettled_update every 'code_at_rest' \
  's/= moves_allowed && settled\[pair\] && pending\[pair\];/= moves_allowed \&\& pending[pair];/'

# Return to normal without waiting for the pairs
gating_design "$root/rtl/core/framer_mode.sv"
formal_mutant normal_unsettled every 'reached_steady normal_settled' \
  's/ && !trims_opened && pairs_settled_next$/ \&\& !trims_opened/'

# Return to normal with a code pending
formal_mutant normal_pending every 'normal_not_pending' \
  's/^\( *\)&& !(test_applied && trims_pending_next);/\1;/; s/ : normal_ready && !(test_applied && codes_landing));/ : normal_ready);/'

# Return to normal past a code that trims_pending does not show yet
formal_mutant landing_unseen every 'normal_not_pending' \
  's/ : normal_ready && !(test_applied && codes_landing));/ : normal_ready);/'

# Take the arrival of a code from the decision's register as well, a cycle late
formal_mutant landing_registered every 'normal_not_pending' \
  's/ : normal_ready && !(test_applied && codes_landing));/ : normal_ready);/; s/&& !(test_applied && trims_pending_next);/\&\& !(test_applied \&\& (trims_pending_next || codes_landing));/'

# Move a held code after an lvds reset, as for a return from a test mode
formal_mutant reset_releases every 'held_after_reset' \
  's/test_applied && //'

# Close the trims with a code still pending
formal_mutant close_pending every 'owed_open' \
  's/ && pairs_settled_next && !trims_pending_next;/ \&\& pairs_settled_next;/'

# Close the trims as a code lands, which the late gate then lets move
formal_mutant close_landing every 'moves_closed' \
  's/ ? !close_ready || codes_landing : / ? !close_ready : /'

# Leave the trims open in normal mode
formal_mutant normal_open every 'open_not_normal code_steady' \
  's/trims_opened <= test_requested || /trims_opened <= mode_apply || test_requested || /'

# Prove the contract that the gating check assumes of every delay cell, on the chip model
checker=cell_contract_formal
sby_file=$here/cell_contract.sby
harness="$here/cell_contract_formal.sv $root/rtl/fpga/ecp5_cells.sv"
build=$base/cell_chip
mkdir -p "$build"
design=$root/rtl/core/cells/dlrx_lane_delay.sv
echo "== formal proof of the delay cell contract, chip model"
formal_proof || { finish FAIL; exit 1; }

# Leave reset at a code other than the base code
formal_mutant reset_63 every 'cell_base' "s/reached   <= 7'(BASE_CODE);/reached   <= 7'(BASE_CODE - 1);/"

# and on the FPGA map, with the invariants of its sequencer
build=$base/cell_map
mkdir -p "$build"
sby_file=$build/cell_contract_map.sby
derive_sby "$sby_file" "$here/cell_contract.sby" 's/^read_slang -D SYNTHESIS /&-D FPGA_MAP /' || { finish FAIL; exit 1; }
design=$root/rtl/fpga/map/dlrx_lane_delay.sv
echo "== formal proof of the delay cell contract, FPGA map"
formal_proof || { finish FAIL; exit 1; }

# Step again on the stale compare at the end of a step
formal_mutant stale_step every 'cell_steady' 's/            timer   <= 4'"'"'d1;/            timer   <= 4'"'"'d0;/'

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
