#!/bin/sh
# Reset sweeps on netlists with skewed resets
#
# Usage: run.sh [receive|trim|strobe|status|register|framer|capture|stream|readrequest|all] (default all)
# UNIT_BUILD sets the build folder, SKEW_SEEDS the seeds, and SKEW_RTL a
# folder whose files replace the core sources of the same name.
# SKEW_PEER_CLEAR=0 builds the framer part with the combined FIFO resets of
# release 1.5 in place of the peer clear.
set -eu
cd "$(dirname "$0")/../../.."
part=${1:-all}
case $part in
  receive | trim | strobe | status | register | framer | capture | stream | readrequest | all) ;;
  *) echo "reset_skew: no part named $part"; echo "reset_skew unit test: FAIL"; exit 1 ;;
esac
if [ -n "${SKEW_RTL:-}" ] && [ ! -d "$SKEW_RTL" ]; then
  echo "reset_skew: no folder $SKEW_RTL"
  echo "reset_skew unit test: FAIL"
  exit 1
fi
out=${UNIT_BUILD:-build/unit/reset_skew}
mkdir -p "$out"
here=tests/unit/reset_skew
seeds=${SKEW_SEEDS-1 2 3 4}
spread=0.85
slang_options=""
memory_options=""

# List the sources, each from SKEW_RTL where that folder has a file of its name.
sources() {
  for file in "$@"; do
    if [ -n "${SKEW_RTL:-}" ] && [ -f "$SKEW_RTL/$(basename "$file")" ]; then
      echo "reset_skew: $file taken from $SKEW_RTL" >&2
      file="$SKEW_RTL/$(basename "$file")"
    fi
    echo "$file"
  done
}

# Map every flip-flop of a module to a single-bit cell and keep the memories as arrays.
synthesize() {
  top=$1
  shift
  echo "reset_skew: synthesis of $top"
  rm -f "$out/${top}_netlist.v" "$out/${top}_async_count.txt"
  async='t:$_DFF_??[01]_ t:$_DFFE_??[01]?_ t:$_DFFSR_* t:$_DFFSRE_* t:$_ALDFF_* t:$_ALDFFE_*'
  yosys -q -l "$out/${top}_yosys.log" -p "
    read_slang $slang_options $(sources "$@" | tr '\n' ' ')
    hierarchy -top $top
    proc
    flatten
    opt
    bwmuxmap
    memory -nomap $memory_options
    opt_clean
    techmap t:\$*dff* t:\$*dlatch* t:\$sr
    opt_clean
    tee -q -o $out/${top}_async_count.txt select -count $async
    write_verilog -noattr $out/${top}_netlist.v
  "
  flops=$(sed -n 's/^\([0-9][0-9]*\) objects\.$/\1/p' "$out/${top}_async_count.txt")
  [ -n "$flops" ] || { echo "reset_skew: FAIL, no count of asynchronous flip-flops from synthesis of $top"; exit 1; }
  echo "reset_skew: $flops flip-flops of $top with an asynchronous control"
}

# Run one sweep on a netlist rewritten with the given seed and spread.
run_sweep() {
  name=$1
  seed=$2
  skew=$3
  rm -f "$out/netlist_$name.v" "$out/tb_$name.vvp" "$out/$name.log"
  python3 "$here/skew_resets.py" "$out/${top}_netlist.v" "$out/netlist_$name.v" --expect "$flops" \
    $clocks --spread "$skew" --seed "$seed" > "$out/skew_$name.log" 2>&1 ||
    { sed 's/^/reset_skew: /' "$out/skew_$name.log"; return 1; }
  sed 's/^/reset_skew: /' "$out/skew_$name.log"
  iverilog -g2012 -I "$here" -o "$out/tb_$name.vvp" -s "$bench" rtl/core/dlrx_pkg.sv "$out/netlist_$name.v" \
    "$here/$bench.sv" || return 1
  vvp -n "$out/tb_$name.vvp" +label="$name" 2>&1 | tee "$out/$name.log"
  grep -q "^$name: PASS$" "$out/$name.log"
}

# Take the counts of a run from its log.
counts() {
  sed -n "s/^$1: \([0-9]* points, [0-9]* failed\).*/\1/p" "$out/$1.log" 2>/dev/null | grep . || echo "no result"
}

# Sweep with every delay 0, then with each seed.
result=PASS
summary=""

# A second argument names the sweep where two parts share a netlist.
sweep_all() {
  prefix=$1
  title=${2:-$top}
  echo "reset_skew: $title, zero skew, every reset at once"
  if run_sweep "${prefix}_zero_skew" 0 0; then verdict=passed; else verdict=FAILED; result=FAIL; fi
  summary="$summary
$title, zero skew: $verdict, $(counts "${prefix}_zero_skew")"
  for seed in $seeds; do
    echo "reset_skew: $title, seed $seed, delays up to $spread of the clock period"
    if run_sweep "${prefix}_seed$seed" "$seed" "$spread"; then verdict=passed; else verdict=FAILED; result=FAIL; fi
    summary="$summary
$title, seed $seed: $verdict, $(counts "${prefix}_seed$seed")"
  done
}

# receive reset across the end of a frame
if [ "$part" = receive ] || [ "$part" = all ]; then
  synthesize rx_port rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/cells/dlrx_reset_sync.sv \
    rtl/core/cells/dlrx_ram_2clk.sv rtl/core/cells/dlrx_ram_lut.sv \
    rtl/core/rx_crc32.sv rtl/core/rx_mac.sv rtl/core/rx_bridge.sv rtl/core/rx_link.sv \
    rtl/core/rx_config.sv rtl/core/rx_event_sync.sv rtl/core/rx_port.sv

  # The rewriter must refuse a construct that it does not know.
  echo "reset_skew: the rewriter on a netlist with a latch added"
  sed 's/^endmodule$/  always @*\n    if (rx_arst_n) latch_bit = gmii_rx_dv;\nendmodule/' "$out/rx_port_netlist.v" \
    > "$out/latch_netlist.v"
  if python3 "$here/skew_resets.py" "$out/latch_netlist.v" "$out/latch_skewed.v" \
       --clock rx_clk=8 --clock core_clk=20 --spread "$spread" > "$out/latch.log" 2>&1; then
    echo "reset_skew: FAIL, the rewriter took a netlist with a latch"
    exit 1
  fi
  sed 's/^/reset_skew:   /' "$out/latch.log"

  clocks="--clock rx_clk=8 --clock core_clk=20"
  bench=tb_reset_skew
  sweep_all receive
fi

# core reset across a load of trim codes
if [ "$part" = trim ] || [ "$part" = all ]; then
  synthesize lane_trim rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/lane_trim.sv
  clocks="--clock core_clk=20 --clock lvds_sclk=6.667"
  bench=tb_trim_skew
  # Seeds 5 and 8 reach core_running latest, so the trim part runs eight.
  seeds=${SKEW_SEEDS-1 2 3 4 5 6 7 8}
  sweep_all trim
fi

# lvds reset across a strobe
if [ "$part" = strobe ] || [ "$part" = all ]; then
  seeds=${SKEW_SEEDS-1 2 3 4}
  synthesize strobe_decision rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/strobe_decision.sv
  clocks="--clock clk=6.667"
  bench=tb_strobe_skew
  sweep_all strobe
fi

# core reset across the hand-over of a status frame
if [ "$part" = status ] || [ "$part" = all ]; then
  synthesize status_unit rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/rx_crc32.sv \
    rtl/core/status_frame.sv rtl/core/status_transmit.sv "$here/status_unit.sv"
  clocks="--clock core_clk=20 --clock tx_clk=8"
  bench=tb_status_skew
  seeds=${SKEW_SEEDS-1 2 3 4 5 6 7 8}
  sweep_all status
fi

# core reset across the capture of a register read
if [ "$part" = register ] || [ "$part" = all ]; then
  register_sources="rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/host_register_port.sv
    $here/register_unit.sv"
  synthesize register_unit $register_sources
  clocks="--clock core_clk=20"
  bench=tb_register_skew
  seeds=${SKEW_SEEDS-1 2 3 4 5 6 7 8}
  sweep_all register

  # Make a copy of the port that answers in the cycle after the capture.
  early="$out/early_answer"
  rm -rf "$early"
  mkdir -p "$early"
  [ -z "${SKEW_RTL:-}" ] || cp "$SKEW_RTL"/* "$early"/
  port_source=$(sources rtl/core/host_register_port.sv)
  sed -e 's/if (ready_seen) begin/if (reg_ready) begin/' -e "s/settled <= 1'b0;/settled <= 1'b1;/" \
    "$port_source" > "$early/host_register_port.sv"
  changed=$(diff "$port_source" "$early/host_register_port.sv" | grep -c '^>' || true)
  if [ "$changed" -ne 2 ]; then
    echo "reset_skew: FAIL, the copy answering after one cycle changed $changed lines of $port_source, not 2"
    exit 1
  fi

  # The copy must fail on some seed.
  chosen_rtl=${SKEW_RTL:-}
  SKEW_RTL=$early
  synthesize register_unit $register_sources
  SKEW_RTL=$chosen_rtl
  early_failed=0
  for seed in $seeds; do
    echo "reset_skew: register_unit answering a cycle after the capture, seed $seed, which should fail"
    name="register_early_seed$seed"
    if run_sweep "$name" "$seed" "$spread"; then
      verdict=passed
    elif grep -q "^$name: [0-9]* points, [1-9][0-9]* failed" "$out/$name.log"; then
      verdict="failed as it should"
      early_failed=$((early_failed + 1))
    else
      verdict="FAILED to run"
      result=FAIL
    fi
    summary="$summary
register_unit answering a cycle after the capture, seed $seed: $verdict, $(counts "$name")"
  done
  if [ "$early_failed" -eq 0 ]; then
    result=FAIL
    summary="$summary
register_unit answering a cycle after the capture: FAILED, no seed of '$seeds' caught it"
  fi
fi

# core reset across a symbol that the framer sends
if [ "$part" = framer ] || [ "$part" = all ]; then
  seeds=${SKEW_SEEDS-1 2 3 4}
  case ${SKEW_PEER_CLEAR:-1} in
    0) echo "reset_skew: framer part with the combined FIFO resets, no peer clear" ;;
    1) ;;
    *) echo "reset_skew: SKEW_PEER_CLEAR must be 0 or 1"; echo "reset_skew unit test: FAIL"; exit 1 ;;
  esac
  slang_options="-G PEER_CLEAR=${SKEW_PEER_CLEAR:-1}"
  synthesize framer_skew_unit rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/cells/dlrx_reset_sync.sv \
    rtl/core/cells/dlrx_ram_2clk_reg.sv rtl/core/cells/dlrx_async_fifo.sv rtl/core/framer_mode.sv \
    rtl/core/framer_lvds.sv "$here/framer_skew_unit.sv"
  slang_options=""
  clocks="--clock core_clk=20 --clock lvds_sclk=6.667"
  bench=tb_framer_skew
  sweep_all framer
fi

# core and sdram resets across a trace capture
if [ "$part" = capture ] || [ "$part" = all ]; then
  seeds=${SKEW_SEEDS-1 2 3 4}

  # Keep the stage register of the trace store out of the read port of its
  # memory. Its asynchronous reset would make that port a block that the
  # rewriter does not take.
  memory_options=-nordff
  synthesize trace_capture_unit rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/cells/dlrx_reset_sync.sv \
    rtl/core/cells/dlrx_reset_local.sv rtl/core/cells/dlrx_ram_2clk.sv rtl/core/cells/dlrx_ram_lut.sv \
    rtl/core/cells/dlrx_async_fifo.sv rtl/fpga/map/dlrx_clock_gate.sv rtl/core/trace_capture.sv \
    rtl/core/trace_store.sv "$here/trace_capture_unit.sv"
  memory_options=
  clocks="--clock core_clk=20 --clock sdram_clk=10"
  bench=tb_capture_skew
  sweep_all capture
fi

# sdram reset across a trace stream, and a loss of usb_clkout across a trace read request
for read_part in stream readrequest; do
  if [ "$part" = $read_part ] || [ "$part" = all ]; then
    seeds=${SKEW_SEEDS-1 2 3 4}
    synthesize trace_read_unit rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/cells/dlrx_reset_sync.sv \
      rtl/core/cells/dlrx_ram_2clk.sv rtl/core/cells/dlrx_async_fifo.sv rtl/core/cells/dlrx_input_register.sv \
      rtl/core/cells/dlrx_output_register.sv rtl/core/host_register_port.sv rtl/core/host_bridge.sv \
      rtl/core/trace_reader.sv "$here/trace_read_unit.sv"
    clocks="--clock usb_clk=16.667 --clock sdram_clk=10 --clock core_clk=20"
    if [ $read_part = stream ]; then bench=tb_stream_skew; else bench=tb_request_skew; fi
    sweep_all $read_part "$top $read_part"
  fi
done

echo "$summary" | sed '/^$/d; s/^/reset_skew: /'
echo "reset_skew unit test: $result"
[ "$result" = PASS ]
