#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
BUILD_DIR=${BUILD_DIR:-build/seg/tb}
mkdir -p "$BUILD_DIR"
python3 tb/unit/seg/make_seg_cases.py --out "$BUILD_DIR/seg_unit.txt"
cmp "$BUILD_DIR/seg_unit.txt" tests/cases/seg_unit.txt
verilator --binary --timing --build-jobs 4 --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module seg_sl_tb \
  -Mdir "$BUILD_DIR/obj" -o seg_sl_tb \
  rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/common/secded_pkg.sv \
  rtl/common/ram_lut.sv rtl/common/secded.sv \
  rtl/fit/fit_pkg.sv rtl/fit/seg_delay.sv rtl/fit/seg_fit_lane.sv \
  rtl/peak/seg_peak.sv rtl/peak/seg_assoc.sv rtl/peak/seg_sl.sv \
  tb/unit/seg/seg_sl_tb.sv > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }
"$BUILD_DIR/obj/seg_sl_tb" +cases=tests/cases/seg_unit.txt | tee "$BUILD_DIR/run.log"
grep -q "seg_sl_tb PASSED" "$BUILD_DIR/run.log"

# The same run with one expected chi2 changed must fail.
awk '/^seg / && !done { $7 = $7 + 1; done = 1 } { print }' tests/cases/seg_unit.txt > "$BUILD_DIR/seg_unit_planted.txt"
"$BUILD_DIR/obj/seg_sl_tb" +cases="$BUILD_DIR/seg_unit_planted.txt" > "$BUILD_DIR/run_planted.log"
if grep -q "seg_sl_tb PASSED" "$BUILD_DIR/run_planted.log" || ! grep -q "seg_sl_tb FAILED" "$BUILD_DIR/run_planted.log"; then
  echo "seg_sl_tb did not fail on a planted difference"
  exit 1
fi
echo "seg_sl_tb failed on the planted difference, as it must"
