#!/bin/bash
# Lane delay cell unit test
#
# Usage: run.sh [verilator|icarus|all] (default all)
# UNIT_BUILD sets the build folder, SEED the stimulus seed.
set -uo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build/unit/lane_delay}
SEED=${SEED:-1}
SIMULATORS=${1:-all}
case $SIMULATORS in
  verilator | icarus | all) ;;
  *) echo "lane_delay: no simulator named $SIMULATORS"; echo "lane_delay: FAIL"; exit 1 ;;
esac

CHIP="$ROOT/rtl/core/cells/dlrx_lane_delay.sv"
MAP="$ROOT/rtl/fpga/map/dlrx_lane_delay.sv"
DELAYF="$ROOT/rtl/sim/DELAYF.sv"
TESTBENCH="$HERE/tb_lane_delay.sv"

mkdir -p "$BUILD"
passed=0
failed=0

# Build and run one version in one simulator. The verdict must be PASS, and
# the log must hold no error from a model, such as a DELAYF pulse spacing check.
run_version() {
  local simulator=$1 name=$2 settle=$3
  shift 3
  local out="$BUILD/$name/$simulator"
  local defines=()
  local sources=()
  for argument in "$@"; do
    case $argument in
      +define+*) defines+=("$argument") ;;
      *) sources+=("$argument") ;;
    esac
  done
  mkdir -p "$out"
  echo "lane_delay: building $name in $simulator"
  if [[ $simulator == verilator ]]; then
    verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert --top-module tb_lane_delay \
      -GSETTLE_CYCLES="$settle" -GSEED="$SEED" "${defines[@]}" -Mdir "$out" -o tb_lane_delay \
      "${sources[@]}" "$TESTBENCH" > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; return 1; }
    echo "lane_delay: running $name in $simulator"
    timeout 600 "$out/tb_lane_delay" > "$out/run.log" 2>&1
  else
    iverilog -g2012 -s tb_lane_delay -P tb_lane_delay.SETTLE_CYCLES="$settle" -P tb_lane_delay.SEED="$SEED" \
      "${defines[@]/+define+/-D}" -o "$out/tb_lane_delay.vvp" "${sources[@]}" "$TESTBENCH" \
      > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; return 1; }
    echo "lane_delay: running $name in $simulator"
    timeout 600 vvp -n "$out/tb_lane_delay.vvp" > "$out/run.log" 2>&1
  fi
  grep -E "^lane_delay: " "$out/run.log" | sed "s/^lane_delay:/lane_delay: $name, $simulator:/"
  local errors
  errors=$(grep -c -E "%Error|^ERROR|Assertion failed" "$out/run.log")
  if [[ $errors -ne 0 ]]; then
    grep -m 3 -E "%Error|^ERROR|Assertion failed" "$out/run.log"
    echo "lane_delay: $name in $simulator reported $errors errors"
    return 1
  fi
  grep -q "^lane_delay: PASS" "$out/run.log"
}

count() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "lane_delay: FAILED $2 in $1"; fi
}

for simulator in verilator icarus; do
  [[ $SIMULATORS == all || $SIMULATORS == "$simulator" ]] || continue
  count run_version "$simulator" chip 8 "$CHIP"
  count run_version "$simulator" chip_settle_2 2 "$CHIP"
  count run_version "$simulator" map 8 +define+LANE_DELAY_MAP "$DELAYF" "$MAP"
done

# Broken copies of the chip model, of the map and of the DELAYF model must
# fail. Each line gives a name, the version, the simulators to run it in, and
# the sed expression that breaks the copy.
BROKEN=(
  "early_report chip icarus s/target    <= code;/target    <= code; reached <= code;/"
  "short_settle chip icarus s/SETTLE_CYCLES \* int'(distance) - 1/SETTLE_CYCLES * int'(distance) - 2/"
  "wrong_code chip icarus s/if (remaining == '0) reached <= target;/if (remaining == '0) reached <= target ^ 7'd1;/"
  "clean_lane chip verilator,icarus s/moving ? !lane_in : lane_in/lane_in/;s/moving ? 1'bx : lane_in/lane_in/"
  "zero_lane chip verilator,icarus s/moving ? !lane_in/moving ? 1'b0/;s/moving ? 1'bx/moving ? 1'b0/"
  "short_break chip icarus s/assign moving   = code != reached;/assign moving   = code != reached \&\& remaining != '0;/"
  "reset_base chip icarus s/reached   <= 7'(BASE_CODE);/reached   <= 7'(BASE_CODE - 1);/"
  "short_move_pulse map verilator,icarus s/MOVE_HIGH_CYCLES       = 2;/MOVE_HIGH_CYCLES       = 1;/"
  "early_count map icarus s/^            move  <= 1'b1;/            move  <= 1'b1; reached <= direction ? reached - 1'b1 : reached + 1'b1;/;s/^            reached <= direction ? reached - 1'b1 : reached + 1'b1;//"
  "inverted_direction map icarus s/.DIRECTION (direction),/.DIRECTION (!direction),/"
  "no_loadn map icarus s/loadn     <= 1'b0;/loadn     <= 1'b1;/"
  "clean_step delayf verilator,icarus s/stepping ? !A : A/A/;s/stepping ? 1'bx : A/A/"
  "unbroken_settle delayf verilator,icarus s/^        stepping  = 1'b1;//"
  "endless_step delayf verilator,icarus s/MOVE !== 1'b1) stepping = 1'b0;/MOVE !== 1'b1) stepping = 1'b1;/"
)

for entry in "${BROKEN[@]}"; do
  read -r name version simulators expression <<< "$entry"
  case $version in
    chip) original=$CHIP ;;
    map) original=$MAP ;;
    *) original=$DELAYF ;;
  esac
  copy="$BUILD/broken_$name/$(basename "$original")"
  mkdir -p "$(dirname "$copy")"
  sed "$expression" "$original" > "$copy"
  if cmp -s "$copy" "$original"; then
    echo "lane_delay: broken copy $name does not apply to $original"
    failed=$((failed + 1))
    continue
  fi
  case $version in
    chip) sources=("$copy") ;;
    map) sources=(+define+LANE_DELAY_MAP "$DELAYF" "$copy") ;;
    *) sources=(+define+LANE_DELAY_MAP "$copy" "$MAP") ;;
  esac
  for simulator in verilator icarus; do
    [[ $SIMULATORS == all || $SIMULATORS == "$simulator" ]] || continue
    [[ ,$simulators, == *",$simulator,"* ]] || continue
    if run_version "$simulator" "broken_$name" 8 "${sources[@]}" > "$BUILD/broken_$name/$simulator.log" 2>&1; then
      echo "lane_delay: broken copy $name passed in $simulator"
      failed=$((failed + 1))
    else
      first=$(grep -m 1 -E "FAIL|Error|ERROR" "$BUILD/broken_$name/$simulator.log")
      echo "lane_delay: broken copy $name fails in $simulator as it must: ${first#lane_delay: }"
      passed=$((passed + 1))
    fi
  done
done

echo "lane_delay: $passed passed, $failed failed"
if [[ $failed -ne 0 || $passed -eq 0 ]]; then
  echo "lane_delay: FAIL"
  exit 1
fi
echo "lane_delay: PASS"
