#!/bin/sh
# Place and route the whole design on one seed, then pack the bitstream
set -eu

synth=${1:?usage: pnr.sh SYNTH_FOLDER OUTPUT_FOLDER SEED}
out=${2:?output folder}
seed=${3:?seed}
placer=${PLACER:-static}
router=${ROUTER:-router1}
mkdir -p "$out"

# name the checkout before the run, since a commit may land while it routes
commit=$(git describe --always --dirty 2>/dev/null || echo unknown)

# the floorplan follows the grid size of the netlist
blocks=$(cat "$synth/blocks")
echo "pnr: seed $seed, placer $placer, router $router, $blocks blocks, commit $commit -> $out"
status=0
DLRX_BLOCKS=$blocks nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$synth/dlrx_top.json" --lpf constraints/dlrx.lpf \
  --placer "$placer" --router "$router" --seed "$seed" --pre-place flow/floorplan.py \
  --textcfg "$out/dlrx_top.config" --report "$out/report.json" \
  --write "$out/routed.json" --sdf "$out/routed.sdf" --detailed-timing-report --log "$out/pnr.log" --quiet || status=$?
echo "pnr: nextpnr exit $status"

# clock crossings in the routed delays
crossing=0
python3 flow/crossings.py "$out/routed.json" "$out/routed.sdf" --netlist "$synth/dlrx_top.json" \
  --log "$out/pnr.log" --lpf constraints/dlrx.lpf --table "$out/crossings.md" > "$out/crossings.log" 2>&1 || crossing=$?
echo "pnr: crossing check exit $crossing"
tail -n 3 "$out/crossings.log" | sed 's/^/pnr:   /'
[ "$status" -eq 0 ] && status=$crossing

# pin timing in the routed delays, named after this seed and checkout
pins=0
python3 flow/io_timing.py "$out/routed.json" "$out/routed.sdf" --netlist "$synth/dlrx_top.json" \
  --lpf constraints/dlrx.lpf --run "seed $seed, commit $commit" \
  --report "$out/io_timing.md" --fragment "$out/io_timing.rst" > "$out/io_timing.log" 2>&1 || pins=$?
echo "pnr: pin timing exit $pins"
tail -n 1 "$out/io_timing.log" | sed 's/^/pnr:   /'

# bitstream only from a routed design that met timing
if [ "$status" -eq 0 ]; then
  ecppack --compress "$out/dlrx_top.config" "$out/dlrx_top.bit"
  echo "pnr: bitstream packed"
fi

# A pin that misses its I/O register or budget fails the seed, but the
# bitstream is still packed, because clocks and crossings decide that.
[ "$status" -eq 0 ] && status=$pins
exit "$status"
