#!/bin/sh
# Crossing check against routed two-clock designs
set -u

cd "$(dirname "$0")/../.."
out=${1:-build/crossings}
units=${2:-}
mkdir -p "$out"
check="python3 flow/crossings.py"
cells=rtl/core/cells
failures=0

fail() {
  echo "crossings_test: FAIL $1"
  failures=$((failures + 1))
}

# synthesize one top level and place and route it out of context
build() {
  name=$1
  top=$2
  sources=$3
  shift 3
  echo "crossings_test: building $name ($top $*)"
  yosys -q -l "$out/$name.synth.log" -p "
    read_slang $sources --top $top $*
    synth_ecp5 -nowidelut -top $top -json $out/$name.json
  " || fail "synthesis of $name"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$name.json" --pre-pack tests/crossings/clocks.py \
    --write "$out/$name.routed.json" --sdf "$out/$name.sdf" --log "$out/$name.pnr.log" --quiet \
    || fail "place and route of $name"
}

# run the check on one build and compare its exit status
check_build() {
  name=$1
  expected=$2
  shift 2
  $check "$out/$name.routed.json" "$out/$name.sdf" --netlist "$out/$name.json" \
    --log "$out/$name.pnr.log" --table "$out/$name$suffix.md" "$@"
  status=$?
  [ "$status" -eq "$expected" ] || fail "$name gave exit $status, expected $expected"
}

# expect one row of the endpoint table: flop, kind, result
expect_row() {
  if grep -E "^\| [^|]+ \| [^|]+ \| $2 \| [^|]* \| [^|]+ \| $3 \| .* \| $4 \| [^|]* \|$" "$1" > /dev/null; then
    echo "crossings_test:   $2 is $3, $4"
  else
    fail "$1 has no row for $2 as $3, $4"
  fi
}

# test design, with and without its raw paths
build pair_raw crossing_pair "$cells/dlrx_sync.sv $cells/dlrx_reset_sync.sv tests/crossings/crossing_pair.sv" -G RAW_PATHS=1
build pair_clean crossing_pair "$cells/dlrx_sync.sv $cells/dlrx_reset_sync.sv tests/crossings/crossing_pair.sv" -G RAW_PATHS=0

# flag the raw crossings and pass the synchronized ones
echo "crossings_test: design with raw crossings must fail"
suffix=""
check_build pair_raw 1
table=$out/pair_raw.md
expect_row "$table" "raw_b" "unsynchronized" "FAIL"
expect_row "$table" "mixed_b" "unsynchronized" "FAIL"
expect_row "$table" "reset_raw_b" "unsynchronized reset" "FAIL"
expect_row "$table" "u_sync\.meta" "synchronizer" "ok"
expect_row "$table" "u_count_sync\.meta\[1\]" "Gray synchronizer" "ok"
expect_row "$table" "bus_b\[2\]" "qualified bus" "ok"
expect_row "$table" "u_reset_sync\.meta" "reset synchronizer" "ok"
grep -E "\| raw_b \| [^|]* \| [^|]* \| [^|]* \| wire" "$table" > /dev/null \
  || fail "raw_b not reported as a crossing through a wire"
grep -E "\| mixed_b \| [^|]* \| [^|]* \| [^|]* \| logic" "$table" > /dev/null \
  || fail "mixed_b not reported as a crossing through logic"

echo "crossings_test: design without raw crossings must pass"
check_build pair_clean 0
expect_row "$out/pair_clean.md" "u_sync\.meta" "synchronizer" "ok"

# Claim a 2 GHz destination clock, so that the routed delay of every
# synchronizer input is over its bound.
echo "crossings_test: delays over their bound must fail"
suffix=_fast
check_build pair_clean 1 --clock clk_b=2000
expect_row "$out/pair_clean_fast.md" "u_sync\.meta" "synchronizer" "FAIL"
suffix=""

# refuse an unrouted netlist and a missing clock period
echo "crossings_test: unrouted netlist must be refused"
$check "$out/pair_clean.json" "$out/pair_clean.sdf"
status=$?
[ "$status" -eq 2 ] || fail "unrouted netlist gave exit $status, expected 2"
echo "crossings_test: unknown clock periods must fail"
$check "$out/pair_clean.routed.json" "$out/pair_clean.sdf" > "$out/no_period.log" 2>&1
status=$?
tail -n 2 "$out/no_period.log"
[ "$status" -eq 1 ] || fail "missing clock periods gave exit $status, expected 1"

# the project's crossing cells must pass as they are
build fifo_lut dlrx_async_fifo "$cells/dlrx_sync.sv $cells/dlrx_ram_2clk.sv $cells/dlrx_async_fifo.sv" -G DEPTH=16 -G WIDTH=36
build fifo_block dlrx_async_fifo "$cells/dlrx_sync.sv $cells/dlrx_ram_2clk.sv $cells/dlrx_async_fifo.sv" -G DEPTH=512 -G WIDTH=144
build fifo_register dlrx_async_fifo "$cells/dlrx_sync.sv $cells/dlrx_ram_2clk.sv rtl/fpga/map/dlrx_ram_2clk_reg.sv rtl/fpga/ecp5_cells.sv $cells/dlrx_async_fifo.sv" -G DEPTH=512 -G WIDTH=144 -G OUTPUT_REGISTER=1
build pulse dlrx_pulse_sync "$cells/dlrx_sync.sv $cells/dlrx_pulse_sync.sv"

echo "crossings_test: asynchronous FIFO in LUT RAM must pass"
check_build fifo_lut 0
expect_row "$out/fifo_lut.md" "u_write_gray_sync\.meta\[4\]" "Gray synchronizer" "ok"
expect_row "$out/fifo_lut.md" "u_read_gray_sync\.meta\[4\]" "Gray synchronizer" "ok"
expect_row "$out/fifo_lut.md" "ram_data\[0\]" "RAM read port" "ok"

echo "crossings_test: asynchronous FIFO in block RAM must pass"
check_build fifo_block 0
expect_row "$out/fifo_block.md" "u_write_gray_sync\.meta\[9\]" "Gray synchronizer" "ok"
grep -E "^\| g_plain\.u_ram\.mem\.[0-9.]+ \| DP16KD \| .* \| dual-clock RAM \| ok \|$" "$out/fifo_block.md" > /dev/null \
  || fail "fifo_block lists no dual-clock block RAM"

echo "crossings_test: asynchronous FIFO on the block RAM output register must pass"
check_build fifo_register 0
expect_row "$out/fifo_register.md" "u_write_gray_sync\.meta\[9\]" "Gray synchronizer" "ok"
grep -E "^\| g_registered\.u_ram\.g_slice\[[0-9]+\]\.u_block \| DP16KD \| .* \| dual-clock RAM \| ok \|$" "$out/fifo_register.md" > /dev/null \
  || fail "fifo_register lists no dual-clock block RAM"

echo "crossings_test: pulse crossing must pass"
check_build pulse 0
expect_row "$out/pulse.md" "u_sync\.meta" "synchronizer" "ok"

# count the endpoints of one direction in a table, by kind and result
count_rows() {
  grep -c -E "^\| $2 \| $3 \| [^|]+ \| lane_trim\.sv:[0-9]+ \| [A-Z]+ \| $4 \| .* \| $5 \| [^|]* \|$" "$1"
}

# expect every lane_trim endpoint of one direction to be a qualified bus that
# passes, at least as many as the bus is wide
expect_bus() {
  loaded=$(count_rows "$1" "$2" "$3" "qualified bus" "ok")
  others=$(grep -E "^\| $2 \| $3 \| [^|]+ \| lane_trim\.sv:" "$1" | grep -v -c -E "\| qualified bus \| .* \| ok \| [^|]* \|$")
  echo "crossings_test:   $2 to $3: $loaded bus endpoints qualified and ok, $others others"
  grep -E "^\| $2 \| $3 \| [^|]+ \| lane_trim\.sv:" "$1" | grep -v -E "\| qualified bus \| .* \| ok \| [^|]* \|$" \
    | head -n 3 | sed "s/^/crossings_test:     /"
  [ "$loaded" -ge "$4" ] || fail "$1 has $loaded qualified bus endpoints from $2 to $3, expected $4 or more"
  [ "$others" -eq 0 ] || fail "$1 has $others lane_trim endpoints from $2 to $3 that are not a qualified bus passing"
}

# lane trim handshakes: mode and codes into lvds_sclk, the snapshot back
build lane_trim lane_trim "$cells/dlrx_sync.sv rtl/core/lane_trim.sv"

echo "crossings_test: lane trim handshakes must pass"
check_build lane_trim 0
table=$out/lane_trim.md
expect_row "$table" "u_control_request_sync\.meta" "bus flag synchronizer" "ok"
expect_row "$table" "u_status_request_sync\.meta" "bus flag synchronizer" "ok"
expect_row "$table" "u_control_acknowledge_sync\.meta" "synchronizer" "ok"
expect_row "$table" "u_status_acknowledge_sync\.meta" "synchronizer" "ok"
expect_bus "$table" core_clk lvds_sclk 100
expect_bus "$table" lvds_sclk core_clk 200

# Break a copy of lane_trim with one sed expression, which must change it,
# and expect at least the given number of unsynchronized endpoints.
broken_trim() {
  name=$1
  expression=$2
  source=$3
  destination=$4
  least=$5
  mkdir -p "$out/$name"
  sed "$expression" rtl/core/lane_trim.sv > "$out/$name/lane_trim.sv"
  if cmp -s "$out/$name/lane_trim.sv" rtl/core/lane_trim.sv; then
    fail "$name does not apply to rtl/core/lane_trim.sv"
    return
  fi
  build "$name" lane_trim "$cells/dlrx_sync.sv $out/$name/lane_trim.sv"
  echo "crossings_test: $name must fail"
  check_build "$name" 1
  raw=$(count_rows "$out/$name.md" "$source" "$destination" "unsynchronized" "FAIL")
  echo "crossings_test:   $source to $destination: $raw endpoints unsynchronized, FAIL"
  [ "$raw" -ge "$least" ] || fail "$name has $raw unsynchronized endpoints from $source to $destination, expected $least or more"
}

broken_trim trim_codes_unqualified \
  "s/assign control_load  = control_open \&\& !staged \&\& control_valid;/assign control_load  = !staged \&\& control_valid;/" \
  core_clk lvds_sclk 100
broken_trim trim_codes_raw_flag \
  "s/assign control_open  = control_request_at_lvds != control_acknowledge;/assign control_open  = control_request != control_acknowledge;/" \
  core_clk lvds_sclk 100
broken_trim trim_status_unqualified \
  "s/end else if (status_request_at_core != status_acknowledge) begin/end else begin/" \
  lvds_sclk core_clk 200
broken_trim trim_status_raw_flag \
  "s/end else if (status_request_at_core != status_acknowledge) begin/end else if (status_request != status_acknowledge) begin/" \
  lvds_sclk core_clk 200

# With "units", also check two core units that hold most of the crossings.
if [ "$units" = "units" ]; then
  core="rtl/core/dlrx_pkg.sv $(echo rtl/core/cells/*.sv) $(ls rtl/core/*.sv | grep -v dlrx_pkg.sv | tr "\n" " ")"
  build output_path output_path "$core"
  build rx_port rx_port "$core"

  echo "crossings_test: output path must pass"
  check_build output_path 0
  expect_row "$out/output_path.md" "taken_count\[5\]" "qualified bus" "ok"
  expect_row "$out/output_path.md" "u_symbol_sequencer\.u_toggle_sync\.meta" "bus flag synchronizer" "ok"
  expect_row "$out/output_path.md" "u_output_fifo\.u_write_clear_sync\.meta" "synchronizer" "ok"
  expect_row "$out/output_path.md" "u_output_fifo\.u_read_gray_sync\.meta\[9\]" "Gray synchronizer" "ok"

  echo "crossings_test: receive port must pass"
  check_build rx_port 0
  loaded=$(grep -c -E "\| rx_config\.sv:[0-9]+ \| [A-Z]+ \| qualified bus \| .* \| ok \| " "$out/rx_port.md")
  echo "crossings_test:   $loaded configuration bits are qualified buses"
  [ "$loaded" -eq 49 ] || fail "rx_port has $loaded qualified configuration bits, expected 49"
  expect_row "$out/rx_port.md" "u_link\.u_toggle_sync\.meta" "synchronizer" "ok"
fi

if [ "$failures" -ne 0 ]; then
  echo "crossings_test: $failures checks failed"
  exit 1
fi
echo "crossings_test: all checks passed"
