#!/bin/sh
# Build and run the control unit testbench: run.sh [BUILD_DIR]
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/tb_ctrl}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME --top-module tb_ctrl \
  -Mdir "$out" -o tb_ctrl \
  rtl/dtt_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/common/tmr_reg.sv \
  $(ls rtl/ctrl/*.sv | grep -v ctrl_pkg) tb/unit/ctrl/tb_ctrl.sv > "$out/build.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME --top-module tb_spy \
  -Mdir "$out/spy" -o tb_spy \
  rtl/dtt_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/ctrl_secded_enc.sv \
  rtl/ctrl/ctrl_secded_dec.sv rtl/spy/spy_ring.sv rtl/spy/spy_top.sv tb/unit/ctrl/tb_spy.sv > "$out/build_spy.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME --top-module tb_counters \
  -Mdir "$out/counters" -o tb_counters \
  rtl/ctrl/ctrl_pkg.sv rtl/common/tmr_reg.sv rtl/ctrl/ctrl_secded_enc.sv rtl/ctrl/ctrl_secded_dec.sv \
  rtl/ctrl/ctrl_counters.sv tb/unit/ctrl/tb_counters.sv > "$out/build_counters.log"

"$out/tb_ctrl" | tee "$out/run.log"
"$out/spy/tb_spy" | tee "$out/run_spy.log"
"$out/counters/tb_counters" | tee "$out/run_counters.log"

# CLOCK CROSSINGS
# The request fixture decodes its request from a state register and must be rejected.
crossings=0
python3 tb/unit/ctrl/check_crossings.py --top ctrl_top --out "$out/crossings" > "$out/crossings.log" 2>&1 || crossings=1
python3 tb/unit/ctrl/check_crossings.py --top dtt_golden --no-held --out "$out/crossings" \
  > "$out/crossings_golden.log" 2>&1 || crossings=1
if python3 tb/unit/ctrl/check_crossings.py --top request_decode --no-held --out "$out/crossings" \
     --source tests/cases/ctrl_request_decode/request_decode.sv > "$out/crossings_negative.log" 2>&1 \
   || ! grep -q "^FAIL u_sync.meta " "$out/crossings_negative.log"; then
  echo "FAIL check_crossings: the decoded request of the fixture was not caught"
  crossings=1
fi
tail -n 1 "$out/crossings.log" "$out/crossings_golden.log"
grep "^FAIL" "$out/crossings.log" "$out/crossings_golden.log" || true
[ "$crossings" = 0 ] && echo "PASS check_crossings" || echo "FAIL check_crossings"

grep -q "^PASS tb_ctrl" "$out/run.log"
grep -q "^PASS tb_spy" "$out/run_spy.log"
grep -q "^PASS tb_counters" "$out/run_counters.log"
[ "$crossings" = 0 ]
