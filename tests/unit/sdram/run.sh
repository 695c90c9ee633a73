#!/bin/sh
# SDRAM unit test: lint, formal check of the ready flags, then Verilator with each read capture edge
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/sdram}
mkdir -p "$build"

cells="$root/rtl/core/cells/dlrx_sync.sv $root/rtl/core/cells/dlrx_reset_sync.sv $root/rtl/core/cells/dlrx_ram_2clk_reg.sv
       $root/rtl/core/cells/dlrx_ram_2clk.sv $root/rtl/core/cells/dlrx_async_fifo.sv
       $root/rtl/core/cells/dlrx_input_register.sv $root/rtl/core/cells/dlrx_output_register.sv"
rtl="$cells $root/rtl/core/sdram_controller.sv $root/rtl/core/trace_reader.sv
     $root/rtl/core/host_register_port.sv $root/rtl/core/host_bridge.sv"
sim="$root/rtl/sim/ODDRX1F.sv $root/rtl/sim/IDDRX1F.sv"
tb="$root/tests/unit/sdram/sdram_check_model.sv $root/tests/unit/sdram/tb_sdram.sv"
top_model="$root/tests/tb/sdram_model.sv"

finish() {
  echo "sdram unit test: $1"
  [ "$1" = PASS ]
}

echo "== lint"
for top in sdram_controller trace_reader host_bridge; do
  verilator --lint-only -Wall "$root/rtl/lint.vlt" $rtl --top-module $top || { finish FAIL; exit 1; }
done
verilator --lint-only -Wall "$root/rtl/lint.vlt" $rtl --top-module sdram_controller -GREAD_EDGE='"fall"' \
  || { finish FAIL; exit 1; }

# Prove the ready flags, then see the same check fail on broken copies
sh "$root/tests/unit/sdram/formal.sh" "$build" || { finish FAIL; exit 1; }
sh "$root/tests/unit/sdram/formal.sh" --mutant "$build" || { finish FAIL; exit 1; }

# The rising edge runs against the top-level testbench's SDRAM model, the
# falling edge against the unit's own model
[ -f "$top_model" ] || { echo "missing $top_model"; finish FAIL; exit 1; }
for edge in rise fall; do
  echo "== verilator build, read edge $edge"
  if [ $edge = rise ]; then model="+define+TOP_MODEL $top_model"; else model=""; fi
  verilator --binary --timing --assert -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module tb_sdram -GREAD_EDGE="\"$edge\"" -Mdir "$build/$edge" -o sim $rtl $sim $model $tb \
    > "$build/$edge.build.log" 2>&1 &
  eval "build_$edge=\$!"
done
for edge in rise fall; do
  eval "wait \$build_$edge" || { cat "$build/$edge.build.log"; finish FAIL; exit 1; }
done

# Round trips: 6.0 ns suits the rising edge and 1.5 ns the falling edge
status=0
run() {
  name=$1
  shift
  echo "== run $name: $*"
  "$@" > "$build/$name.log" 2>&1 || true
  cat "$build/$name.log"
}

run rise "$build/rise/sim" +verilator+seed+1 +delay_out=3500 +delay_in=2500
grep -q '^tb: PASS' "$build/rise.log" || status=1
run fall "$build/fall/sim" +verilator+seed+2 +delay_out=1000 +delay_in=500 +quick
grep -q '^tb: PASS' "$build/fall.log" || status=1

# The rising edge must fail on the short round trip, or the test could not
# tell a wrong capture edge from a right one
run wrong_edge "$build/rise/sim" +verilator+seed+3 +delay_out=1000 +delay_in=500 +quick
if grep -q '^tb: PASS' "$build/wrong_edge.log"; then
  echo "sdram unit test: the wrong capture edge passed"
  status=1
fi

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
