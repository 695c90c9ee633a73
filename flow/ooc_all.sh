#!/bin/sh
# Out-of-context timing of every unit, four seeds each, eight runs side by side
set -u

out=${1:?usage: ooc_all.sh OUTPUT_FOLDER [BLOCKS] [UNIT...]}
blocks=${2:-136}
[ $# -ge 2 ] && shift 2 || shift $#
mkdir -p "$out"
echo "ooc: grid of $blocks blocks"

# unit, clocks and seed of every run, the longest first
units="merge_store:clk=67
rx_port:rx_clk=167,core_clk=67
section_parser:clk=67
decompressor:clk=67
output_path:core_clk=67,lvds_sclk=200
reg_block:clk=67
host_bridge:usb_clk=80,core_clk=67
trace_capture:clk=67
trace_store:core_clk=67,sdram_clk=133
sdram_controller:sdram_clk=133
trace_reader:sdram_clk=133,usb_clk=80
status_transmit:core_clk=67,tx_clk=167
mdio_master:clk=67"

# the units named on the command line, else every unit
for unit in $units; do
  case " $* " in "  " | *" ${unit%%:*} "*) ;; *) continue ;; esac
  for seed in 1 2 3 4; do
    echo "${unit%%:*} ${unit#*:} $seed"
  done
done > "$out/runs.txt"
[ -s "$out/runs.txt" ] || { echo "ooc: no unit named $*"; exit 1; }

# units with a grid size parameter run at the build's size
xargs -P "${OOC_JOBS:-8}" -L 1 sh -c '
  case $0 in merge_store|output_path|section_parser|reg_block) size="-G BLOCKS='"$blocks"'" ;; *) size="" ;; esac
  sh flow/ooc.sh "$0" "$1" "'"$out"'/$0/seed$2" "$2" $size > "'"$out"'/$0.seed$2.txt" 2>&1
  echo "ooc: $0 seed $2 exit $?"
' < "$out/runs.txt"
python3 flow/ooc_summary.py "$out"
