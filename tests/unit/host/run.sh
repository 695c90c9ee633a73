#!/bin/sh
# Host bridge unit test: lint, then Verilator at three core clock settings
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/host}
rtl_dir=${HOST_RTL_DIR:-$root/rtl/core}
seed=${SEED:-1}
commands=${COMMANDS:-400}
mkdir -p "$build"

rtl="$rtl_dir/cells/dlrx_sync.sv $rtl_dir/cells/dlrx_input_register.sv $rtl_dir/cells/dlrx_output_register.sv
     $rtl_dir/host_register_port.sv $rtl_dir/host_bridge.sv"
tb="$root/tests/unit/host/tb_host_bridge.sv"

finish() {
  echo "host unit test: $1"
  [ "$1" = PASS ]
}

echo "== lint"
verilator --lint-only -Wall "$root/rtl/lint.vlt" $rtl --top-module host_bridge || { finish FAIL; exit 1; }

echo "== verilator build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module tb_host_bridge -Mdir "$build/verilator" -o sim $rtl "$tb" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; finish FAIL; exit 1; }

# core clock at 50 MHz in two phases, and at 75 MHz
status=0
run=0
for setting in 10000:0 10000:7321 6667:2500; do
  run=$((run + 1))
  half=${setting%%:*}
  phase=${setting#*:}
  echo "== run $run: core half period $half ps, phase $phase ps, seed $((seed + run))"
  "$build/verilator/sim" +verilator+seed+$((seed + run)) +core_half=$half +core_phase=$phase \
    +commands=$commands > "$build/run$run.log" 2>&1 || true
  cat "$build/run$run.log"
  grep -q '^tb: PASS' "$build/run$run.log" || status=1
done

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
