#!/bin/sh
# Source list for synthesis: the core with the FPGA maps of its cells
# Usage: sources.sh [top|core]. A file in rtl/fpga/map replaces the core cell
# of the same name, so synthesis maps that cell to its FPGA resource while
# lint and simulation keep the chip model.
set -eu

scope=${1:-top}

list="rtl/core/dlrx_pkg.sv"
# Out of context there are no pads, and nextpnr stops on a flop marked for an
# I/O register that it cannot pack, so the core keeps the pad registers' chip
# models there.
pads="dlrx_input_register.sv dlrx_output_register.sv"

for cell in rtl/core/cells/*.sv; do
  name=$(basename "$cell")
  if [ "$scope" = core ] && echo " $pads " | grep -q " $name "; then
    list="$list $cell"
  elif [ -f "rtl/fpga/map/$name" ]; then
    list="$list rtl/fpga/map/$name"
  else
    list="$list $cell"
  fi
done
for map in rtl/fpga/map/*.sv; do
  [ -f "rtl/core/cells/$(basename "$map")" ] || list="$list $map"
done
list="$list $(ls rtl/core/*.sv | grep -v dlrx_pkg.sv | tr '\n' ' ')"

if [ "$scope" = top ]; then
  list="$list $(echo rtl/fpga/*.sv)"
else
  list="$list rtl/fpga/ecp5_cells.sv"
fi
echo $list
