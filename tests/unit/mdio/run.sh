#!/bin/sh
# MDIO master unit test: lint, then Verilator
set -eu
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit/mdio}
rtl_dir=${MDIO_RTL_DIR:-rtl/core}
mkdir -p "$out"

rtl="$rtl_dir/cells/dlrx_sync.sv $rtl_dir/mdio_master.sv"
tb=tests/unit/mdio/tb_mdio_master.sv

echo "mdio: lint"
verilator --lint-only -Wall rtl/lint.vlt $rtl --top-module mdio_master

echo "mdio: Verilator build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$out/verilator" --top-module tb_mdio_master $rtl $tb -o tb_mdio_master \
  >"$out/verilator_build.log" 2>&1 || { tail -n 30 "$out/verilator_build.log"; exit 1; }

echo "mdio: Verilator run"
"$out/verilator/tb_mdio_master" | tee "$out/verilator.log"
grep -q "mdio unit test: PASS" "$out/verilator.log"
