#!/bin/sh
# Builds the vote generator testbench with Verilator and checks every case against the model.
set -u
export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/vote/sim}
mkdir -p "$OUT"
cd "$ROOT"

python3 tb/unit/vote/vote_ref.py gen || exit 1
git diff --quiet -- tests/cases/vote 2>/dev/null || echo "note: tests/cases/vote differs from the committed cases"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 \
  --top-module tb_vote_gen -Mdir "$OUT/obj" -o sim_vote \
  rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/vote/vote_pkg.sv \
  rtl/common/ram_sdp.sv rtl/common/tmr_reg.sv \
  rtl/common/ram_lut.sv rtl/vote/vote_syndrome.sv rtl/vote/vote_evt.sv rtl/vote/vote_table.sv rtl/vote/vote_pair.sv \
  rtl/vote/vote_select.sv rtl/vote/vote_build.sv rtl/vote/vote_gen.sv \
  tb/unit/vote/tb_vote_gen.sv > "$OUT/build.log" 2>&1 || { echo "build failed, see $OUT/build.log"; exit 1; }

status=0
simulate() {
  "$OUT/obj/sim_vote" +case=tests/cases/vote/$1.txt +log="$OUT/$1.log" > "$OUT/$1.sim" 2>&1
}

for name in ${CASES:-random background lane_order_a lane_order_b muon_last_slot five_hits burst widen aging late scrub ecc}; do
  simulate "$name" || { echo "$name: simulation failed, see $OUT/$name.sim"; status=1; continue; }
  python3 tb/unit/vote/vote_ref.py check tests/cases/vote/$name.txt "$OUT/$name.log" > "$OUT/$name.check"
  result=$?
  echo "$name: $(tail -1 "$OUT/$name.check")"
  head -1 "$OUT/$name.check" | sed 's/^/  /'
  grep "^FAIL " "$OUT/$name.check" | head -5 | sed 's/^/  /'
  [ $result -eq 0 ] || status=1
done

# The two lane orders must give the same words.
if [ -f "$OUT/lane_order_a.log" ] && [ -f "$OUT/lane_order_b.log" ]; then
  if python3 tb/unit/vote/vote_ref.py same "$OUT/lane_order_a.log" "$OUT/lane_order_b.log" > "$OUT/same.check"; then
    echo "lane orders: $(tail -1 "$OUT/same.check")"
  else
    echo "lane orders: $(grep FAIL "$OUT/same.check" | head -1)"
    status=1
  fi
fi

# The comparison must see a planted difference in the model's words.
if [ -f "$OUT/random.log" ]; then
  if python3 tb/unit/vote/vote_ref.py check --plant tests/cases/vote/random.txt "$OUT/random.log" > "$OUT/plant.check"; then
    echo "planted difference: not caught"
    status=1
  else
    echo "planted difference: caught, $(grep '^FAIL ' "$OUT/plant.check" | head -1 | cut -c1-100)"
  fi
fi
exit $status
