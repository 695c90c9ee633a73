#!/bin/bash
# Testbench model self-test
#
# Usage: run.sh [verilator|icarus|all] (default all)
# UNIT_BUILD sets the build folder, SEED the Verilator seed.
set -uo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${UNIT_BUILD:-$ROOT/build/unit/tb_models}
SEED=${SEED:-1}
SIMULATORS=${1:-all}

# Cases of each model. A case marked :2 runs in Verilator only, because a
# four-state simulator cannot see it (contention inside the model's unknown
# window). A case marked :4 runs in Icarus only, because it needs unknown values.
SDRAM_CASES="good wrong_phase early_active short_wait few_refreshes bad_mode cke_low t_rcd t_rp t_ras t_rc
  t_rfc t_wr t_mrd t_rrd t_ras_max refresh_missed read_idle_bank active_open_bank refresh_open_bank
  unwritten_read unaligned contention write_after_read:2 write_during_read setup_command hold_command
  setup_data hold_data clock_period reset_then_read reset_cke_high reset_then_active unknown_write:4"
RGMII_CASES="good ppm_low ppm_high cut_frame cut_in_preamble bad_fcs tx_reset short_ifg bad_preamble bad_sfd
  tx_er false_carrier idle_data reset_state txc_fast txc_slow duty skew runt long txc_stopped unfinished
  unknown_data:4"
MDIO_CASES="good wrong_phase short_preamble long_preamble bad_start bad_opcode write_turnaround
  read_turnaround read_contention absent_contention mdc_period mdc_high mdc_low setup hold reset_frame
  station_reset_mdc unfinished unknown_bit:4"

MODELS=(sdram_model rgmii_tx_monitor mdio_phy_model)
declare -A CASES=([sdram_model]=$SDRAM_CASES [rgmii_tx_monitor]=$RGMII_CASES [mdio_phy_model]=$MDIO_CASES)

mkdir -p "$BUILD"
passed=0
failed=0

# Lint the models as the testbench reads them
echo "== lint"
for model in "${MODELS[@]}"; do
  if verilator --lint-only -Wall --timing "$ROOT/tests/tb/$model.sv" > "$BUILD/lint_$model.log" 2>&1; then
    echo "lint: $model clean"
    passed=$((passed + 1))
  else
    echo "lint: $model FAILED"
    head -20 "$BUILD/lint_$model.log"
    failed=$((failed + 1))
  fi
done

# Run one case and count its verdict; a missing verdict line is a failure
run_case() {
  local simulator=$1 model=$2 name=$3 log=$4
  shift 4
  timeout 600 "$@" +case="$name" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^tb_[a-z]+: (PASS|FAIL) $name:" "$log" | tail -1)
  if [[ $verdict == *": PASS $name:"* ]]; then
    echo "$simulator $model: $verdict"
    passed=$((passed + 1))
  else
    echo "$simulator $model: FAIL $name, ${verdict:-no verdict}, see $log"
    failed=$((failed + 1))
  fi
}

for model in "${MODELS[@]}"; do
  sources=("$ROOT/tests/tb/$model.sv" "$HERE/tb_$model.sv")

  if [[ $SIMULATORS == all || $SIMULATORS == verilator ]]; then
    echo "== $model: Verilator"
    folder="$BUILD/verilator/$model"
    mkdir -p "$folder"
    # the cases are short, so a fast C++ build matters more than fast code
    if verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module "tb_$model" \
         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
         -Mdir "$folder" -o sim "${sources[@]}" > "$folder/build.log" 2>&1; then
      for entry in ${CASES[$model]}; do
        [[ $entry == *:4 ]] && continue
        run_case verilator "$model" "${entry%:2}" "$folder/${entry%:2}.log" "$folder/sim" "+verilator+seed+$SEED"
      done
    else
      tail -20 "$folder/build.log"
      echo "verilator $model: build FAILED"
      failed=$((failed + 1))
    fi
  fi

  if [[ $SIMULATORS == all || $SIMULATORS == icarus ]]; then
    echo "== $model: Icarus"
    folder="$BUILD/icarus/$model"
    mkdir -p "$folder"
    if iverilog -g2012 -s "tb_$model" -o "$folder/sim.vvp" "${sources[@]}" > "$folder/build.log" 2>&1; then
      for entry in ${CASES[$model]}; do
        [[ $entry == *:2 ]] && continue
        run_case icarus "$model" "${entry%:4}" "$folder/${entry%:4}.log" vvp -n "$folder/sim.vvp"
      done
    else
      cat "$folder/build.log"
      echo "icarus $model: build FAILED"
      failed=$((failed + 1))
    fi
  fi
done

echo "tb_models: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
