#!/bin/sh
# Receive reset sweep on a netlist of the receive port with skewed resets
set -eu
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build/unit/reset_skew}
mkdir -p "$out"
here=tests/unit/reset_skew
seeds=${SKEW_SEEDS-1 2 3 4}
spread=0.85

rtl="rtl/core/dlrx_pkg.sv rtl/core/cells/dlrx_sync.sv rtl/core/cells/dlrx_reset_sync.sv
     rtl/core/cells/dlrx_ram_2clk.sv rtl/core/cells/dlrx_ram_lut.sv
     rtl/core/rx_crc32.sv rtl/core/rx_mac.sv rtl/core/rx_bridge.sv rtl/core/rx_link.sv
     rtl/core/rx_config.sv rtl/core/rx_event_sync.sv rtl/core/rx_port.sv"

# Map every flip-flop to a single-bit cell and keep the memories as arrays.
echo "reset_skew: synthesis of rx_port"
rm -f "$out/rx_port_netlist.v" "$out/async_count.txt"
async='t:$_DFF_??[01]_ t:$_DFFE_??[01]?_ t:$_DFFSR_* t:$_DFFSRE_* t:$_ALDFF_* t:$_ALDFFE_*'
yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl)
  hierarchy -top rx_port
  proc
  flatten
  opt
  memory -nomap
  opt_clean
  techmap t:\$*dff* t:\$*dlatch* t:\$sr
  opt_clean
  tee -q -o $out/async_count.txt select -count $async
  write_verilog -noattr $out/rx_port_netlist.v
"
flops=$(sed -n 's/^\([0-9][0-9]*\) objects\.$/\1/p' "$out/async_count.txt")
[ -n "$flops" ] || { echo "reset_skew: FAIL, no count of asynchronous flip-flops from synthesis"; exit 1; }
echo "reset_skew: $flops flip-flops with an asynchronous control"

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

# Run one sweep on a netlist rewritten with the given seed and spread.
run_sweep() {
  name=$1
  seed=$2
  skew=$3
  rm -f "$out/netlist_$name.v" "$out/tb_$name.vvp" "$out/$name.log"
  python3 "$here/skew_resets.py" "$out/rx_port_netlist.v" "$out/netlist_$name.v" --expect "$flops" \
    --clock rx_clk=8 --clock core_clk=20 --spread "$skew" --seed "$seed" > "$out/skew_$name.log" 2>&1 ||
    { sed 's/^/reset_skew: /' "$out/skew_$name.log"; return 1; }
  sed 's/^/reset_skew: /' "$out/skew_$name.log"
  iverilog -g2012 -o "$out/tb_$name.vvp" -s tb_reset_skew rtl/core/dlrx_pkg.sv "$out/netlist_$name.v" \
    "$here/tb_reset_skew.sv" || return 1
  vvp -n "$out/tb_$name.vvp" +label="$name" 2>&1 | tee "$out/$name.log"
  grep -q "^$name: PASS$" "$out/$name.log"
}

# Take the counts of a run from its log.
counts() {
  sed -n "s/^$1: \([0-9]* points, [0-9]* failed\).*/\1/p" "$out/$1.log" 2>/dev/null | grep . || echo "no result"
}

result=PASS
summary=""
echo "reset_skew: zero skew, every reset at once"
if run_sweep zero_skew 0 0; then verdict=passed; else verdict=FAILED; result=FAIL; fi
summary="$summary
zero skew: $verdict, $(counts zero_skew)"

for seed in $seeds; do
  echo "reset_skew: seed $seed, delays up to $spread of the clock period"
  if run_sweep "seed$seed" "$seed" "$spread"; then verdict=passed; else verdict=FAILED; result=FAIL; fi
  summary="$summary
seed $seed: $verdict, $(counts "seed$seed")"
done

echo "$summary" | sed '/^$/d; s/^/reset_skew: /'
echo "reset_skew unit test: $result"
[ "$result" = PASS ]
