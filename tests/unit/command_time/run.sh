#!/bin/sh
# Command time: exhaustive search, then its longest paths and random ones replayed on the RTL
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/command_time}
rtl_dir=${HOST_RTL_DIR:-$root/rtl/core}
random=${RANDOM_SCRIPTS:-20}
mkdir -p "$build"

finish() {
  echo "command time test: $1"
  [ "$1" = PASS ]
}

# Search every stretch pattern and write the replay scripts
echo "== search"
python3 "$root/scripts/command_time.py" --scripts "$build/scripts" --random "$random" | tee "$build/search.log"
figure=$(sed -n 's/^command time: \([0-9]*\) usb_clk cycles.*/\1/p' "$build/search.log")
[ -n "$figure" ] || { echo "no command time in the search output"; finish FAIL; exit 1; }

# Check that the model and the testbench use the figure
echo "== figure in the model and the testbench"
model=$(cd "$root/model" && python3 -c "from dlrx_model.host import COMMAND_CYCLES; print(COMMAND_CYCLES)")
bench=$(sed -n 's/^ *localparam int *COMMAND_CYCLES *= *\([0-9]*\);.*/\1/p' "$root/tests/tb/tb_top.sv")
echo "search $figure, model $model, testbench $bench usb_clk cycles"
if [ "$model" != "$figure" ] || [ "$bench" != "$figure" ]; then finish FAIL; exit 1; fi

echo "== verilator build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module tb_command_time -Mdir "$build/verilator" -o sim \
  "$rtl_dir/cells/dlrx_sync.sv" "$rtl_dir/cells/dlrx_input_register.sv" "$rtl_dir/cells/dlrx_output_register.sv" \
  "$rtl_dir/host_register_port.sv" "$rtl_dir/host_bridge.sv" "$root/tests/unit/command_time/tb_command_time.sv" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; finish FAIL; exit 1; }

# Replay each script and compare every byte with the model
echo "== replay"
status=0
count=0
for script in "$build"/scripts/*.txt; do
  name=$(basename "$script" .txt)
  [ "$name" = expected ] && continue
  count=$((count + 1))
  "$build/verilator/sim" +script="$script" +moves="$build/$name.moves" > "$build/$name.log" 2>&1 || true
  if ! grep -q '^tb: PASS' "$build/$name.log"; then
    grep -E '^tb: ' "$build/$name.log" | head -5
    echo "compare: $name.txt: FAIL in simulation"
    status=1
    continue
  fi
  python3 "$root/scripts/command_time.py" --compare "$script" "$build/$name.moves" --figure "$figure" \
    --expected "$build/scripts/expected.txt" || status=1
done
[ "$count" -ge 3 ] || status=1

if [ $status -eq 0 ]; then finish PASS; else finish FAIL; exit 1; fi
