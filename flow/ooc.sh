#!/bin/sh
# Out-of-context timing of one unit
set -eu

unit=${1:?usage: ooc.sh UNIT CLOCKS OUTPUT_FOLDER [SEED] [yosys read_slang options]}
clocks=${2:?clocks, e.g. clk=67 or rx_clk=167,core_clk=67}
out=${3:?output folder}
seed=${4:-1}
shift 4 || shift $#
mkdir -p "$out"

sources=$(sh flow/sources.sh core)

echo "ooc: $unit, clocks $clocks, seed $seed"
yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top $unit $*
  synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
  tee -q -o $out/utilization.txt stat
"

# constrain each clock port
: > "$out/clocks.py"
for clock in $(echo "$clocks" | tr ',' ' '); do
  echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$out/clocks.py"
done

status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/$unit.json" --placer static --seed "$seed" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" --log "$out/pnr.log" --quiet || status=$?
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 8 | sed 's/^Info:/ooc:/'
exit "$status"
