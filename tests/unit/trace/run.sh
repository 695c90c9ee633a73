#!/bin/sh
# Trace capture and store unit test: lint, then Verilator with the chip and
# the FPGA model of the clock gate, built side by side
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/trace}
gate_chip=${CLOCK_GATE:-$root/rtl/core/cells/dlrx_clock_gate.sv}
gate_map=${CLOCK_GATE_MAP:-$root/rtl/fpga/map/dlrx_clock_gate.sv}
rtl_dir=${TRACE_RTL_DIR:-$root/rtl/core}
seed=${SEED:-1}
mkdir -p "$build"

cells="$root/rtl/core/cells"
common="$root/rtl/core/dlrx_pkg.sv $cells/dlrx_sync.sv $cells/dlrx_reset_sync.sv $cells/dlrx_ram_lut.sv \
  $cells/dlrx_ram_2clk.sv $cells/dlrx_ram_2clk_reg.sv $cells/dlrx_async_fifo.sv"
units="$rtl_dir/trace_capture.sv $rtl_dir/trace_store.sv"
tb="$root/rtl/core/section_parser.sv $root/tests/unit/trace/tb_trace.sv"

finish() {
  echo "trace unit test: $1"
  [ "$1" = PASS ]
}

echo "== lint"
verilator --lint-only -Wall "$root/rtl/lint.vlt" $common "$gate_chip" $units --top-module trace_capture \
  || { finish FAIL; exit 1; }
verilator --lint-only -Wall "$root/rtl/lint.vlt" $common $units --top-module trace_store || { finish FAIL; exit 1; }

build_model() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 -CFLAGS -O1 \
    --top-module tb_trace -Mdir "$build/$1" -o sim $common "$2" $units $tb > "$build/$1.build.log" 2>&1
}

echo "== verilator builds, chip and FPGA clock gate"
build_model chip "$gate_chip" & chip_job=$!
build_model map "$gate_map" & map_job=$!
built=0
wait $chip_job || { tail -20 "$build/chip.build.log"; built=1; }
wait $map_job || { tail -20 "$build/map.build.log"; built=1; }
[ $built -eq 0 ] || { finish FAIL; exit 1; }

status=0
for model in chip map; do
  echo "== run, $model clock gate, seed $seed"
  "$build/$model/sim" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/$model.log" 2>&1 || true
  grep -v '^- ' "$build/$model.log"
  grep -q '^tb: PASS' "$build/$model.log" || status=1
done

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
