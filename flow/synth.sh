#!/bin/sh
# Synthesis of the FPGA top level for the LFE5U-85F
set -eu

out=${1:?usage: synth.sh OUTPUT_FOLDER [BLOCKS]}
blocks=${2:-128}
mkdir -p "$out"

# collect sources, package first, cells through their FPGA maps
sources=$(sh flow/sources.sh top)

echo "synth: BLOCKS=$blocks -> $out"
yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top dlrx_top -G BLOCKS=$blocks
  synth_ecp5 -nowidelut -top dlrx_top -json $out/dlrx_top.json
  tee -q -o $out/utilization.txt stat
"
echo "$blocks" > "$out/blocks"
grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C" "$out/utilization.txt" | sed 's/^/synth:   /'
