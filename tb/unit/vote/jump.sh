#!/bin/sh
# Runs vote cases into a histogram plane with jumps of the crossing counter: jump.sh [run ...]
set -u
export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unit/vote_jump}
mkdir -p "$OUT"
cd "$ROOT"

# RUNS, name case jumps (cycle:delta in cycles)
runs="
forward_1     background 600:2
back_1        background 600:-2
forward_back  background 500:2 1100:-2
back_6        background 700:-12
forward_6     background 700:12
slip_forward  background 650:1
slip_back     background 650:-1
back_100      random     500:-200
forward_300   random     500:600
burst_back    burst      120:-8
burst_forward burst      120:8
twice         random     400:-2 401:-2
"

python3 tb/unit/vote/vote_ref.py gen > /dev/null || exit 1

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 -O2 \
  --top-module tb_vote_jump -Mdir "$OUT/obj" -o sim_jump \
  rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/vote/vote_pkg.sv \
  rtl/common/ram_sdp.sv rtl/common/tmr_reg.sv \
  rtl/common/ram_lut.sv rtl/vote/vote_syndrome.sv rtl/vote/vote_evt.sv rtl/vote/vote_table.sv rtl/vote/vote_pair.sv \
  rtl/vote/vote_select.sv rtl/vote/vote_build.sv rtl/vote/vote_gen.sv \
  rtl/hist/hist_ram.sv rtl/hist/hist_decode.sv rtl/hist/hist_way.sv rtl/hist/hist_bank.sv rtl/hist/hist_plane.sv \
  tb/unit/vote/tb_vote_jump.sv > "$OUT/build.log" 2>&1 || { echo "build failed, see $OUT/build.log"; exit 1; }

status=0
rm -f "$OUT/failed"
echo "$runs" | while read -r name case jumps; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then continue; fi
  args=
  n=0
  for jump in $jumps; do
    args="$args +jump$n=$jump"
    n=$((n + 1))
  done
  # shellcheck disable=SC2086
  if "$OUT/obj/sim_jump" +case=tests/cases/vote/$case.txt $args > "$OUT/$name.sim" 2>&1; then
    echo "PASS $name: $(grep '^hits' "$OUT/$name.sim")"
  else
    echo "FAIL $name: $(grep -m1 -E 'Error|error|refused|time-out' "$OUT/$name.sim" | cut -c1-160)"
    echo fail >> "$OUT/failed"
  fi
done
[ -f "$OUT/failed" ] && status=1
rm -f "$OUT/failed"
exit $status
