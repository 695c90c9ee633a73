#!/bin/sh
# Status transmitter unit test: lint, then Verilator
set -eu
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit/status_tx}
rtl_dir=${STATUS_RTL_DIR:-rtl/core}
mkdir -p "$out"

rtl="$rtl_dir/dlrx_pkg.sv $rtl_dir/cells/dlrx_sync.sv $rtl_dir/rx_crc32.sv
     $rtl_dir/status_frame.sv $rtl_dir/status_transmit.sv"
tb=tests/unit/status_tx/tb_status_transmit.sv

echo "status_tx: lint"
verilator --lint-only -Wall rtl/lint.vlt $rtl --top-module status_transmit

echo "status_tx: Verilator build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$out/verilator" --top-module tb_status_transmit $rtl $tb -o tb_status_transmit \
  >"$out/verilator_build.log" 2>&1 || { tail -n 30 "$out/verilator_build.log"; exit 1; }

echo "status_tx: Verilator run"
"$out/verilator/tb_status_transmit" | tee "$out/verilator.log"
grep -q "status_tx unit test: PASS" "$out/verilator.log"
