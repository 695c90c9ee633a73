#!/usr/bin/env bash
# Output path unit test: Verilator at 128 and 136 blocks, then Icarus at 128 blocks
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/output}
mkdir -p "$build"

sources=(
  "$root/rtl/core/dlrx_pkg.sv"
  "$root/rtl/core/cells/dlrx_sync.sv"
  "$root/rtl/core/cells/dlrx_reset_sync.sv"
  "$root/rtl/core/cells/dlrx_reset_local.sv"
  "$root/rtl/core/cells/dlrx_ram_2clk.sv"
  "$root/rtl/core/cells/dlrx_ram_2clk_reg.sv"
  "$root/rtl/core/cells/dlrx_async_fifo.sv"
  "$root/rtl/core/strobe_decision.sv"
  "$root/rtl/core/strobe_event_sync.sv"
  "$root/rtl/core/symbol_sequencer.sv"
  "$root/rtl/core/phase_rotator.sv"
  "$root/rtl/core/readout_engine.sv"
  "$root/rtl/core/framer_mode.sv"
  "$root/rtl/core/framer_lvds.sv"
  "$root/rtl/core/lane_trim.sv"
  "$root/rtl/core/output_path.sv"
  "$root/tests/unit/output/output_path_tb.sv"
)

# lint the unit
echo "== lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module output_path "${sources[@]:0:16}"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module output_path -GBLOCKS=136 "${sources[@]:0:16}"

status=0

# run Verilator at both grid sizes
for blocks in 128 136; do
  echo "== verilator, $blocks blocks"
  out="$build/verilator_$blocks"
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module output_path_tb -GBLOCKS=$blocks -Mdir "$out" -o output_path_tb "${sources[@]}" \
    > "$out.build.log" 2>&1 || { cat "$out.build.log"; exit 1; }
  if ! "$out/output_path_tb" | tee "$out.log"; then status=1; fi
  grep -q "^PASS" "$out.log" || status=1
done

# run Icarus at 128 blocks
if [ "${SKIP_ICARUS:-0}" != 1 ]; then
  echo "== icarus, 128 blocks"
  iverilog -g2012 -o "$build/icarus_128.vvp" -s output_path_tb "${sources[@]}" \
    > "$build/icarus_128.build.log" 2>&1 || { cat "$build/icarus_128.build.log"; exit 1; }
  if ! vvp -n "$build/icarus_128.vvp" | tee "$build/icarus_128.log"; then status=1; fi
  grep -q "^PASS" "$build/icarus_128.log" || status=1
fi

if [ $status -eq 0 ]; then echo "output path unit test passed"; else echo "output path unit test FAILED"; fi
exit $status
