#!/bin/sh
# Place and route the board image: pnr.sh NETLIST OUTDIR SEED [nextpnr options]
cd "$(dirname "$0")/.."
netlist=$1
out=$2
seed=$3
shift 3
export TMPDIR=/tmp

for option in "$@"; do
  case $option in
    --timing-allow-fail|--lpf-allow-unconstrained|--ignore-rel-clk|--ignore-loops|--force|-f)
      echo "pnr.sh: $option would let a missed clock or a failed step pass, it is not accepted" >&2
      exit 1
      ;;
  esac
done

# Files of an earlier run in the same folder must not count for this one.
mkdir -p "$out"
rm -f "$out/command.txt" "$out/nextpnr.status" "$out/pnr.log" "$out/stdout.txt" "$out/report.json" \
  "$out/dtt.config" "$out/summary.md" "$out/placement.csv" "$out/placement.png"

# PLACE AND ROUTE
export DTT_PLACEMENT="$out/placement.csv"
set -- nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/dtt.lpf \
  --placer static --seed "$seed" \
  --pre-place flow/tmr_regions.py \
  --post-route flow/post_route.py \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/dtt.config" \
  --log "$out/pnr.log" "$@"
echo "$*" > "$out/command.txt"
"$@" > "$out/stdout.txt" 2>&1
echo $? > "$out/nextpnr.status"

# SUMMARY AND GATE
# A hold violation can be reported with status 0, so the summary judges the run from its files.
python3 flow/pnr_summary.py "$out" > "$out/summary.md"
status=$?
cat "$out/summary.md"
if [ -f "$DTT_PLACEMENT" ]; then
  python3 flow/placement_png.py "$DTT_PLACEMENT" "$out/placement.png"
fi
exit $status
