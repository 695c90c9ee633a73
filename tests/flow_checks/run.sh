#!/bin/sh
# Flow checks against small good and bad inputs
set -u

cd "$(dirname "$0")/../.."
root=$(pwd)
out=${1:-build/flow_checks}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cases=$root/tests/flow_checks/cases
passed=0
failed=0

pass() {
  echo "flow_checks:   ok, $1"
  passed=$((passed + 1))
}

fail() {
  echo "flow_checks:   FAIL, $1"
  failed=$((failed + 1))
}

# run a check, then compare its exit status and look for a message in its output
expect() {
  name=$1
  want=$2
  message=$3
  shift 3
  echo "flow_checks: $name"
  "$@" > "$out/$name.txt" 2>&1
  status=$?
  if [ "$status" -ne "$want" ]; then
    fail "exit $status, expected $want"
    sed 's/^/flow_checks:     /' "$out/$name.txt" | tail -n 8
  elif ! grep -qF -- "$message" "$out/$name.txt"; then
    fail "exit $status but no \"$message\""
    sed 's/^/flow_checks:     /' "$out/$name.txt" | tail -n 8
  else
    pass "exit $status, \"$message\""
  fi
}

# look for one more message in the output of the last check
expect_also() {
  if grep -qF -- "$2" "$out/$1.txt"; then
    pass "\"$2\""
  else
    fail "no \"$2\" in $1"
  fi
}

crossing_pass="crossings: PASS: every crossing is synchronized and within its bound"
pins_pass="io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold"

# one seed folder of a whole-design run
seed_folder() {
  mkdir -p "$1"
  cp "$2" "$1/pnr.log"
  cp "$cases/pnr_pass_routed.json" "$1/routed.json"
  [ -n "$3" ] && printf 'crossings: 1 crossing endpoints in 1 crossings\n%s\n' "$3" > "$1/crossings.log"
  return 0
}

summary="python3 flow/timing_summary.py"

# whole-design summary
seed_folder "$out/pnr_good/seed1" "$cases/pnr_pass.log" "$crossing_pass"
expect summary_good 0 "| seed1 | clk\$TRELLIS_IO_IN | 100 | 371.2 | pass | 0 |" $summary "$out/pnr_good" 1

sed '/warnings, .* errors/,$d' "$cases/pnr_pass.log" > "$out/cut.log"
seed_folder "$out/pnr_cut/seed1" "$out/cut.log" "$crossing_pass"
expect summary_log_cut_short 1 "no closing line, the log is cut short" $summary "$out/pnr_cut" 1

# a clean run closes without a count of warnings and errors
sed '/warnings, .* errors/d' "$cases/pnr_pass.log" > "$out/clean.log"
seed_folder "$out/pnr_clean/seed1" "$out/clean.log" "$crossing_pass"
expect summary_clean_close 0 "| seed1 | clk\$TRELLIS_IO_IN | 100 | 371.2 | pass | 0 |" $summary "$out/pnr_clean" 1

sed '/Routing complete/,$d' "$cases/pnr_pass.log" > "$out/unrouted.log"
seed_folder "$out/pnr_unrouted/seed1" "$out/unrouted.log" "$crossing_pass"
expect summary_not_routed 1 "routing did not complete" $summary "$out/pnr_unrouted" 1

sed '/Routing complete/,$ {/Max frequency/d}' "$cases/pnr_pass.log" > "$out/no_frequency.log"
seed_folder "$out/pnr_no_frequency/seed1" "$out/no_frequency.log" "$crossing_pass"
expect summary_no_routed_frequency 1 "no clock frequency after routing" $summary "$out/pnr_no_frequency" 1

seed_folder "$out/pnr_hold/seed1" "$cases/pnr_hold.log" "$crossing_pass"
expect summary_hold_violation 1 "| seed1 | clk\$TRELLIS_IO_IN | 100 | 371.2 | pass | 1 |" $summary "$out/pnr_hold" 1
expect_also summary_hold_violation "nextpnr errors: 1"

grep -v " Hold/min time violations " "$cases/pnr_hold.log" > "$out/hold_uncounted.log"
seed_folder "$out/pnr_hold_uncounted/seed1" "$out/hold_uncounted.log" "$crossing_pass"
expect summary_hold_without_count 1 "1 hold violations listed without their count" $summary "$out/pnr_hold_uncounted" 1

seed_folder "$out/pnr_no_crossings/seed1" "$cases/pnr_pass.log" ""
expect summary_no_crossing_log 1 "crossings: FAIL, no crossings.log" $summary "$out/pnr_no_crossings" 1

seed_folder "$out/pnr_crossing_fail/seed1" "$cases/pnr_pass.log" "crossings: FAIL: 1 crossing endpoints or two-clock cells failed"
expect summary_crossing_failed 1 "crossings: FAIL, FAIL: 1 crossing endpoints" $summary "$out/pnr_crossing_fail" 1

seed_folder "$out/pnr_crossing_cut/seed1" "$cases/pnr_pass.log" "crossings: tracing every clocked input back to its source flops"
expect summary_crossing_cut_short 1 "crossings: FAIL, tracing every clocked input" $summary "$out/pnr_crossing_cut" 1

sed 's/DCCA:       1\//DCCA:       2\//' "$cases/pnr_pass.log" > "$out/fabric_clock.log"
seed_folder "$out/pnr_fabric_clock/seed1" "$out/fabric_clock.log" "$crossing_pass"
expect summary_clock_on_fabric 1 "1 of 2 global buffers routed on a global network" $summary "$out/pnr_fabric_clock" 1

sed '/DCCA: /d' "$cases/pnr_pass.log" > "$out/no_buffers.log"
seed_folder "$out/pnr_no_buffers/seed1" "$out/no_buffers.log" "$crossing_pass"
expect summary_no_buffer_count 1 "no DCCA count in the utilisation" $summary "$out/pnr_no_buffers" 1

sed '1a Info: constraining clock net '"'"'count'"'"' to 10.00 MHz' "$cases/pnr_pass.log" > "$out/untimed.log"
seed_folder "$out/pnr_untimed/seed1" "$out/untimed.log" "$crossing_pass"
expect summary_untimed_clock 1 "constrained clock count has loads but no timed path" $summary "$out/pnr_untimed" 1

seed_folder "$out/pnr_no_netlist/seed1" "$cases/pnr_pass.log" "$crossing_pass"
rm "$out/pnr_no_netlist/seed1/routed.json"
expect summary_untimed_without_netlist 1 "no routed.json to explain 1 clocks" $summary "$out/pnr_no_netlist" 1

expect summary_missing_seed 1 "| seed2 | no pnr.log |" $summary "$out/pnr_good" 1 2
mkdir -p "$out/pnr_empty"
expect summary_no_seeds 1 "no seed folder" $summary "$out/pnr_empty"

# clock crossings of a routed netlist and its delays
check="python3 flow/crossings.py $cases/crossing.json"
clocks="--clock clk_a=125 --clock clk_b=50"
expect crossings_good 0 "$crossing_pass" $check "$cases/crossing.sdf" $clocks

sed 's|\(INTERCONNECT invert/F meta/M\) .*|\1 () ())|' "$cases/crossing.sdf" > "$out/wire_empty.sdf"
expect crossings_wire_without_value 2 "no routed delay for invert/F -> meta/M, interconnect without a value" \
  $check "$out/wire_empty.sdf" $clocks

grep -v "INTERCONNECT invert/F meta/M" "$cases/crossing.sdf" > "$out/wire_missing.sdf"
expect crossings_wire_missing 2 "no routed delay for invert/F -> meta/M" $check "$out/wire_missing.sdf" $clocks

sed '/INSTANCE held/,/IOPATH/ s|(430:477:525) (430:477:525)|() ()|' "$cases/crossing.sdf" > "$out/clock_to_out_empty.sdf"
expect crossings_clock_to_out_without_value 2 "held/CLK -> held/Q, clock-to-out without a value" \
  $check "$out/clock_to_out_empty.sdf" $clocks

sed 's|(IOPATH A F .*|(IOPATH A F (::) (::))|' "$cases/crossing.sdf" > "$out/arc_empty.sdf"
expect crossings_cell_arc_without_value 2 "invert/A -> invert/F, cell arc without a value" \
  $check "$out/arc_empty.sdf" $clocks

sed '/INSTANCE meta/,/SETUPHOLD/ s|(12:14:16)|()|' "$cases/crossing.sdf" > "$out/setup_empty.sdf"
expect crossings_setup_without_value 2 "meta/M, setup check without a value" $check "$out/setup_empty.sdf" $clocks

sed '/INSTANCE meta/,/SETUPHOLD/ s|(SETUPHOLD .*|(SETUPHOLD (posedge M))|' "$cases/crossing.sdf" > "$out/check_unreadable.sdf"
expect crossings_check_unreadable 2 "cannot read (SETUPHOLD (posedge M))" $check "$out/check_unreadable.sdf" $clocks

# pin timing of a small routed design
pins=$root/tests/cases/io_timing
io() {
  python3 flow/io_timing.py "${1:-$pins/routed.json}" "${2:-$pins/routed.sdf}" \
    --netlist "${3:-$pins/synth.json}" --lpf "${4:-$pins/pins.lpf}"
}
expect io_good 0 "io_timing: PASS" io
expect_also io_good "LVDS skew across 3 pairs: 0 ps"
expect_also io_good "rise: setup margin 3.95 ns, hold margin 1.65 ns"
expect_also io_good "pass output delays"

sed '/"usb_rd_n\$tr_io": /{s/"IOLDO"/"I"/g; s/\[40\]/[115]/}' "$pins/routed.json" > "$out/usb_fabric.json"
sed 's|(INTERCONNECT usb_rd_n\\$tr_io\\$IOL/IOLDO usb_rd_n\\$tr_io/IOLDO .*|(INTERCONNECT usb_rd_out_n/Q usb_rd_n\\$tr_io/I (900:900:900) (900:900:900))|' \
  "$pins/routed.sdf" > "$out/usb_fabric.sdf"
expect io_usb_fabric_register 1 "usb_rd_n: no output register, fabric flip-flop usb_rd_out_n" \
  io "$out/usb_fabric.json" "$out/usb_fabric.sdf"

sed '/"rgmii_rxd\[1\]\$tr_io\$IOL": /s/"DELAY.DEL_VALUE": "0100111"/"DELAY.DEL_VALUE": "0000000"/' "$pins/routed.json" > "$out/taps.json"
sed '/u_rxd_delay/s/{"DEL_MODE": "SCLK_CENTERED"}/{"DEL_MODE": "SCLK_CENTERED", "DEL_VALUE": "00000000000000000000000000000000"}/' \
  "$pins/synth.json" > "$out/taps_synth.json"
expect io_delay_taps 1 "rgmii_rxd[1]: DEL_MODE SCLK_CENTERED asks for 39 delay taps, the routed IOLOGIC has 0" \
  io "$out/taps.json" "" "$out/taps_synth.json"

sed 's|\(INTERCONNECT u_eclk_sync/ECLKO lvds_eclk\\$eclk3_0\\$buffer/ECLKI\) .*|\1 (700:700:700) (700:700:700))|' \
  "$pins/routed.sdf" > "$out/skew.sdf"
expect io_lvds_skew 1 "FAIL LVDS skew" io "" "$out/skew.sdf"

sed '/"rd_data\[0\]": /s/"M": \[100\]/"M": [101]/; /"rd_data\[1\]": /s/"M": \[103\]/"M": [104]/' "$pins/routed.json" > "$out/fall.json"
sed 's|/RXDATA0 rd_data|/RXDATA1 rd_data|' "$pins/routed.sdf" > "$out/fall.sdf"
expect io_read_edge 1 "the fall edge misses the read window; the rise edge leaves 3.95 ns setup" \
  io "$out/fall.json" "$out/fall.sdf"

{ cat "$pins/pins.lpf"; echo 'LOCATE COMP "usb_wr_n" SITE "A10";'; } > "$out/extra_pin.lpf"
expect io_missing_pin 2 "usb_wr_n is located in $out/extra_pin.lpf but has no pad" io "" "" "" "$out/extra_pin.lpf"

grep -v 'INTERCONNECT lvds_data\\\[1\\\]\\$tr_io\\$IOL/IOLDO' "$pins/routed.sdf" > "$out/wire_missing_io.sdf"
expect io_wire_missing 2 "no routed delay for lvds_data[1]\$tr_io\$IOL/IOLDO -> lvds_data[1]\$tr_io/IOLDO" \
  io "" "$out/wire_missing_io.sdf"

sed '/"usb_rd_n\$tr_io\$IOL": /s/IREG_OREG/MIDDRXN_MODDRXN/' "$pins/routed.json" > "$out/mode.json"
expect io_unknown_mode 2 "cannot classify IOLOGIC mode MIDDRXN_MODDRXN" io "$out/mode.json"

grep -v '"lvds_eclk"' "$pins/pins.lpf" > "$out/no_eclk.lpf"
expect io_no_bit_time 2 "no FREQUENCY NET for lvds_eclk" io "" "" "" "$out/no_eclk.lpf"

expect io_unrouted 2 "carries no routing" io "$pins/synth.json"

sed 's/(INSTANCE usb_data_oe)/(INSTANCE usb_data_oe_2)/' "$pins/routed.sdf" > "$out/other_run.sdf"
expect io_other_run 2 "SDF instances are not in the netlist" io "" "$out/other_run.sdf"

# an LVDS pair without its output delay, as nextpnr writes the IOLOGIC of a bare ODDRX2F
sed '/"lvds_data\[1\]\$tr_io\$IOL": /{s/"DELAY.OUTDEL": "ENABLED"/"DELAY.OUTDEL": "DISABLED"/; s/"DELAY.DEL_VALUE": "[01]*"/"DELAY.DEL_VALUE": "0000000"/; s/"LOADN": \[140\], "MOVE": \[141\], "DIRECTION": \[142\], //}' \
  "$pins/routed.json" > "$out/no_output_delay.json"
expect io_no_output_delay 1 "lvds_data[1]: no output delay in its IOLOGIC lvds_data[1]\$tr_io\$IOL (DELAY.OUTDEL DISABLED)" \
  io "$out/no_output_delay.json"
expect_also io_no_output_delay "FAIL output delays: 1"

sed '/"lvds_clk\$tr_io\$IOL": /s/"DELAY.DEL_VALUE": "[01]*"/"DELAY.DEL_VALUE": "0000000"/' "$pins/routed.json" > "$out/output_delay_base.json"
expect io_output_delay_base 1 "lvds_clk: output delay starts at 0 taps, not at the base code 64" io "$out/output_delay_base.json"

sed '/"u_trim.move": /s/"CLK": \[68\]/"CLK": [71]/' "$pins/routed.json" > "$out/output_delay_clock.json"
expect io_output_delay_clock 1 "lvds_data[0]: output delay MOVE comes from TRELLIS_FF u_trim.move, not from a flop on the IOLOGIC clock" \
  io "$out/output_delay_clock.json"

# out-of-context summary
ooc_run() {
  mkdir -p "$1/$2"
  cp "$cases/$3" "$1/$2/pnr.log"
  echo "$4" > "$1/$2/report.json"
}
report='{"fmax": {"clk": {"achieved": 120.5, "constraint": 67.0}}}'
ooc_run "$out/ooc_good" unit_a/seed1 pnr_pass.log "$report"
echo "unit_a clk=67 1" > "$out/ooc_good/runs.txt"
expect ooc_good 0 "| unit_a | clk | seed1 | 67 | 120.5 | met | 0 |" python3 flow/ooc_summary.py "$out/ooc_good"

ooc_run "$out/ooc_no_report" unit_a/seed1 pnr_pass.log "$report"
printf 'unit_a clk=67 1\nunit_a clk=67 2\n' > "$out/ooc_no_report/runs.txt"
expect ooc_missing_report 1 "| unit_a | no report.json | seed2 |" python3 flow/ooc_summary.py "$out/ooc_no_report"

ooc_run "$out/ooc_no_clock" unit_b/seed1 pnr_pass.log "$report"
echo "unit_b clk=67,rx_clk=167 1" > "$out/ooc_no_clock/runs.txt"
expect ooc_missing_clock 1 "| unit_b | no frequency for rx_clk | seed1 |" python3 flow/ooc_summary.py "$out/ooc_no_clock"

ooc_run "$out/ooc_no_list" unit_c/seed1 pnr_pass.log '{"fmax": {}}'
echo 'ctx.addClock("clk", 67)' > "$out/ooc_no_list/unit_c/seed1/clocks.py"
expect ooc_empty_report 1 "| unit_c | no frequency for clk | seed1 |" python3 flow/ooc_summary.py "$out/ooc_no_list"

ooc_run "$out/ooc_hold" unit_a/seed1 pnr_hold.log "$report"
echo "unit_a clk=67 1" > "$out/ooc_hold/runs.txt"
expect ooc_hold_violation 1 "| unit_a | 1 hold violations | seed1 |" python3 flow/ooc_summary.py "$out/ooc_hold"

# line-rate summary
rate="python3 flow/rate_summary.py"
expect rate_good 0 "| rate_small | 136 | 2 | 7,000 | 6,528 | 480 | 0, 0, 0, 0, 0 | 760 | 0 | 98.47, 98.47, 96.45, 98.47 | 0, 0, 1, 0 | pass |" \
  $rate "$cases/rate" "$cases/rate" rate_small

cp -r "$cases/rate/rate_small" "$out/rate_small"
grep -v "^COUNTER 0x304 " "$cases/rate/rate_small/expected.txt" > "$out/rate_small/expected.txt"
expect rate_missing_counter 1 "FRAMES_DROPPED missing from expected.txt" $rate "$out" "$cases/rate" rate_small
expect_also rate_missing_counter "0, 0, 0, 0, - | 760 | 0 |"

sed 's/^COUNTER 0x214 0$/COUNTER 0x214 1/' "$cases/rate/rate_small/expected.txt" > "$out/rate_small/expected.txt"
expect rate_section_dropped 1 "sections or frames dropped" $rate "$out" "$cases/rate" rate_small
expect_also rate_section_dropped "| 1, 0, 0, 0, 0 | 760 |"
cp "$cases/rate/rate_small/expected.txt" "$out/rate_small/expected.txt"

# the summary of the log after a sed script
rate_log() {
  sed "$2" "$cases/rate/rate_small.log" > "$out/rate_small.log"
  expect "$1" 1 "$3" $rate "$cases/rate" "$out" rate_small
}

rate_log rate_no_symbols '/^tb: slot/d' "2 expected symbols not reported"
rate_log rate_mismatches 's/ 0 mismatches/ 3 mismatches/' "6 mismatches"
rate_log rate_testbench_failed 's/6528 not zero/6400 not zero/; s/^tb: PASS/tb: FAIL: 1 error/' \
  "2 symbols with other than the expected RE count"
expect_also rate_testbench_failed "| rate_small | tb: FAIL: 1 error |"

# a symbol of the narrow grid decoded in a run of the wide one
rate_log rate_res_out '/slot 2 /s/6528 REs decoded/6144 REs decoded/' "1 symbols with other than 6,528 REs decoded"
expect_also rate_res_out "| 6,144 to 6,528 |"

rate_log rate_other_size 's/BLOCKS=136/BLOCKS=128/' "built with BLOCKS=128, generated at 136"
expect_also rate_other_size "2 symbols with other than 6,144 REs decoded"
rate_log rate_no_size '/^tb: case/d' "the log gives no BLOCKS"
rate_log rate_latency '/slot 1 /s/latency 760.000/latency 761.000/' "latency other than 760 sclk"
rate_log rate_overrun 's/STORE_OVERRUN reads 0/STORE_OVERRUN reads 2/' "STORE_OVERRUN is 2"
rate_log rate_no_overrun '/^tb: STORE_OVERRUN/d' "the log gives no STORE_OVERRUN"
rate_log rate_no_occupancy '/^tb: port 2:/d' "occupancy of ports [2] missing from the log"

expect rate_missing_log 1 "cannot read" $rate "$cases/rate" "$out/nowhere" rate_small

# Run the pnr target of a copy of the Makefile with a stand-in for flow/pnr.sh.
# Each stand-in seed waits until every seed has started, so seeds run one after
# another fail, and the last seed finishes late, so a summary that does not
# wait for it fails.
tree=$out/make_pnr
mkdir -p "$tree/flow" "$tree/runs"
cp Makefile "$tree/"
cp flow/timing_summary.py flow/crossings.py "$tree/flow/"
cat > "$tree/flow/pnr.sh" <<EOF
out=\$2
seed=\$3
mkdir -p "\$out"
touch "\$out/../started.\$seed"
tries=0
while [ "\$(ls "\$out"/../started.* | wc -l)" -lt "\$SEED_COUNT" ]; do
  tries=\$((tries + 1))
  [ "\$tries" -gt 30 ] && { echo "stand-in: seed \$seed ran alone"; exit 3; }
  sleep 0.1
done
[ "\$seed" = "\$SEED_COUNT" ] && sleep 0.5
echo "$crossing_pass" > "\$out/crossings.log"
echo "$pins_pass" > "\$out/io_timing.log"
if [ "\$seed" = "\${PINS_FAILING_SEED:-}" ]; then
  cp "$out/io_no_output_delay.txt" "\$out/io_timing.log"
  cp "$cases/pnr_pass.log" "\$out/pnr.log"
  cp "$cases/pnr_pass_routed.json" "\$out/routed.json"
  touch "\$out/dlrx_top.bit"
  exit 1
fi
if echo " \${FAILING_SEEDS:-} " | grep -q " \$seed "; then
  sed 's/PASS at/FAIL at/; s/ 0 errors/ 1 error/' "$cases/pnr_pass.log" > "\$out/pnr.log"
  cp "$cases/pnr_pass_routed.json" "\$out/routed.json"
  exit 1
fi
cp "$cases/pnr_pass.log" "\$out/pnr.log"
cp "$cases/pnr_pass_routed.json" "\$out/routed.json"
[ "\$seed" = "\${BROKEN_SEED:-}" ] && exit 1
touch "\$out/dlrx_top.bit"
EOF
echo 'import sys; open(sys.argv[2], "w").write("picture")' > "$tree/flow/placement_png.py"
pnr() {
  (cd "$tree" && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -o synth -o resets pnr BUILD=build SEEDS="1 2 3" PYTHON=python3)
}

export SEED_COUNT=3
expect make_pnr_good 0 "release: seed1 met; others met: seed2, seed3; unreported: none; PASS" pnr
expect_also make_pnr_good "| seed3 | clk\$TRELLIS_IO_IN | 100 | 371.2 | pass | 0 |"
expect_also make_pnr_good "| seed1 | bitstream: packed |"

export FAILING_SEEDS=2
expect make_pnr_failing_seed 0 "pnr: release rule met; seeds that failed a check: seed2" pnr
expect_also make_pnr_failing_seed "| seed2 | clk\$TRELLIS_IO_IN | 100 | 371.2 | fail | 0 |"
expect_also make_pnr_failing_seed "| seed3 | clk\$TRELLIS_IO_IN | 100 | 371.2 | pass | 0 |"

export FAILING_SEEDS=1
expect make_pnr_release_seed_fails 2 "release: seed1 missed or unreported; others met: seed2, seed3" pnr

export FAILING_SEEDS="2 3"
expect make_pnr_no_other_seed 2 "release: seed1 met; others met: none" pnr
unset FAILING_SEEDS

# a seed whose pin check fails, here on an LVDS pair without its output delay
export PINS_FAILING_SEED=2
expect make_pnr_pins_failing_seed 0 "pnr: release rule met; seeds that failed a check: seed2" pnr
expect_also make_pnr_pins_failing_seed "| seed2 | pins: FAIL, FAIL: 1 problems |"
export PINS_FAILING_SEED=1
expect make_pnr_pins_failing_release_seed 2 "release: seed1 missed or unreported; others met: seed2, seed3" pnr
unset PINS_FAILING_SEED

# a seed that fails after writing good figures, as when the bitstream cannot be packed
export BROKEN_SEED=3
expect make_pnr_seed_status 0 "seeds that failed a check: seed3" pnr
expect_also make_pnr_seed_status "| seed3 | bitstream: FAIL, no dlrx_top.bit |"
export BROKEN_SEED=1
expect make_pnr_release_seed_status 2 "pnr: failed: summary release seed1" pnr
unset BROKEN_SEED

# test target: lanes run side by side, every target runs, failures are
# counted, nothing is made twice. Each of meet_a and meet_b waits for the
# other to start, so the two fail when they are made one after another.
targets=$out/targets
mkdir -p "$targets"
cat > "$targets/Makefile" <<'EOF'
.PHONY: good bad built later broken after_broken meet_a meet_b jobs
good:
	@echo "good made"
bad:
	@echo "bad made"; exit 1
built:
	@echo "built made" >> built.txt
later: built
	@echo "later made"
broken:
	@echo "broken made" >> broken.txt; exit 1
after_broken: broken
	@echo "after_broken made"
meet_a meet_b:
	@touch started.$@; tries=0; \
	until [ -f started.meet_a ] && [ -f started.meet_b ]; do \
	  tries=$$((tries + 1)); [ $$tries -gt 50 ] && { echo "$@ ran alone"; exit 1; }; sleep 0.1; \
	done; echo "$@ met"
jobs:
	@echo "jobs $(JOBS)"
EOF
run_targets() {
  (cd "$targets" && rm -f built.txt broken.txt started.* && \
    env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS MAKE=make LOGS="$targets/logs" sh "$root/scripts/run_targets.sh" "$@")
}
expect targets_one_failing 1 "test: 3 passed, 1 failed (bad)" run_targets "good bad built later"
expect_also targets_one_failing "later made"
if [ "$(wc -l < "$targets/built.txt")" -eq 1 ]; then
  pass "built made once"
else
  fail "built made $(wc -l < "$targets/built.txt") times"
fi
expect targets_all_passing 0 "test: 2 passed, 0 failed" run_targets "good later"

expect targets_failed_not_remade 1 "test: 1 passed, 1 failed (broken)" run_targets "broken after_broken"
if [ "$(wc -l < "$targets/broken.txt")" -eq 1 ]; then
  pass "broken made once"
else
  fail "broken made $(wc -l < "$targets/broken.txt") times"
fi

expect targets_lanes_side_by_side 0 "test: 5 passed, 0 failed" run_targets "meet_a good" "meet_b later jobs JOBS=3"
expect_also targets_lanes_side_by_side "meet_b met"
expect_also targets_lanes_side_by_side "jobs 3"
expect targets_one_lane_in_turn 1 "meet_a ran alone" run_targets "meet_a meet_b"
expect targets_failure_in_other_lane 1 "test: 3 passed, 1 failed (bad)" run_targets "bad" "good built later"

# reset crossing check on a small design synthesized here, with a partly
# cleared bus into the main reset and, in the second version, a clear on edges
resets="python3 flow/reset_crossings.py"
echo "flow_checks: synthesizing the reset crossing test design"
for version in bad good; do
  define=""
  [ "$version" = good ] && define="-D CLEAR_ON_EDGE"
  yosys -q -p "read_slang $define $cases/reset_pair.sv --top reset_pair; synth_ecp5 -nowidelut -top reset_pair -json $out/reset_$version.json" \
    > "$out/reset_$version.log" 2>&1 || fail "yosys on the $version reset design"
done
: > "$out/resets_empty.tsv"
printf 'part_(data|valid)\t(data|valid)_out\taccepted\tThe test accepts it.\n' > "$out/resets_accept.tsv"
printf 'part_(data|valid)\t(data|valid)_out\topen\tThe test leaves it open.\n' > "$out/resets_open.tsv"
cp "$out/resets_accept.tsv" "$out/resets_stale.tsv"
printf 'nothing\tnowhere\taccepted\tMatches no crossing.\n' >> "$out/resets_stale.tsv"
printf 'part_data\tdata_out\tThe status column is missing.\n' > "$out/resets_malformed.tsv"
sed 's/"type": "LUT4"/"type": "LUT9"/' "$out/reset_bad.json" > "$out/reset_unknown.json"
head -c 2000 "$out/reset_bad.json" > "$out/reset_cut.json"

expect resets_unlisted 1 "UNLISTED part_data -> data_out" $resets "$out/reset_bad.json" --accepted "$out/resets_empty.tsv"
expect_also resets_unlisted "UNLISTED part_valid -> valid_out, 1 source bit(s), 1 load(s)"
expect resets_clear_on_edges 0 "PASS: every reset crossing is listed with its reason" \
  $resets "$out/reset_good.json" --accepted "$out/resets_empty.tsv"
expect_also resets_clear_on_edges "0 reset crossing(s)"
expect resets_accepted 0 "3 reset crossing(s): 3 accepted, 0 open" $resets "$out/reset_bad.json" --accepted "$out/resets_accept.tsv"
expect resets_open 0 "3 of them open" $resets "$out/reset_bad.json" --accepted "$out/resets_open.tsv"
expect resets_stale_row 1 "STALE row matches no crossing: nothing -> nowhere" \
  $resets "$out/reset_bad.json" --accepted "$out/resets_stale.tsv"
expect resets_malformed_list 1 "expected source, destination, accepted or open" \
  $resets "$out/reset_bad.json" --accepted "$out/resets_malformed.tsv"
expect resets_unknown_cell 1 "which this check does not know" $resets "$out/reset_unknown.json" --accepted "$out/resets_empty.tsv"
expect resets_netlist_cut 1 "reset crossings: FAIL" $resets "$out/reset_cut.json" --accepted "$out/resets_empty.tsv"
expect resets_no_list 1 "reset crossings: FAIL" $resets "$out/reset_bad.json" --accepted "$out/missing.tsv"

echo "flow_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
