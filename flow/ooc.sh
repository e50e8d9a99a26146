#!/bin/sh
# Time each unit alone, a third above its clock: ooc.sh SYNTHDIR OUTDIR [variant ...]
set -e
cd "$(dirname "$0")/.."
synth=$1
out=$2
shift 2
variants=${*:-"vote_gen__SL0 hist_plane seg_sl__SL0 correlator out_framer ctrl_top spy_top"}
mkdir -p "$out"

for variant in $variants; do
  (
    DTT_PLACEMENT="$out/$variant.placement.csv" \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json "$synth/$variant.json" --placer static --seed 1 \
      --pre-pack flow/ooc_clocks.py --post-route flow/dump_placement.py \
      --report "$out/$variant.json" --log "$out/$variant.log" > /dev/null 2>&1 \
      || echo "$variant: nextpnr failed, see $out/$variant.log"
    grep "Max frequency" "$out/$variant.log" | tail -4 | sed "s/^/$variant: /"
    if [ -f "$out/$variant.placement.csv" ]; then
      python3 flow/placement_png.py "$out/$variant.placement.csv" "$out/$variant.png" > /dev/null
    fi
  ) &
done
wait
