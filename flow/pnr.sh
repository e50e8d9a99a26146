#!/bin/sh
# Place and route the board image: pnr.sh NETLIST OUTDIR SEED [nextpnr options]
cd "$(dirname "$0")/.."
netlist=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
export DTT_PLACEMENT="$out/placement.csv"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/dtt.lpf \
  --placer static --seed "$seed" \
  --pre-place flow/tmr_regions.py \
  --post-route flow/post_route.py \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/dtt.config" \
  --log "$out/pnr.log" "$@" > "$out/stdout.txt" 2>&1
status=$?

python3 flow/pnr_summary.py "$out" > "$out/summary.md" || status=1
cat "$out/summary.md"
if [ -f "$DTT_PLACEMENT" ]; then
  python3 flow/placement_png.py "$DTT_PLACEMENT" "$out/placement.png"
fi
exit $status
