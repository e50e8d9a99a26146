#!/bin/sh
# Build the correlator and framer testbenches and run their cases: run.sh [seed ...]
set -e
cd "$(dirname "$0")/../../.."
out=${CORR_TB_OUT:-build/corr/tb}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_correlator -Mdir "$out/obj_correlator" -o tb_correlator \
  rtl/dtt_pkg.sv rtl/corr/corr_ghost.sv rtl/corr/corr_match.sv rtl/corr/correlator.sv \
  tb/unit/corr/tb_correlator.sv > "$out/build_correlator.log" 2>&1 \
  || { tail -30 "$out/build_correlator.log"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_out_framer -Mdir "$out/obj_framer" -o tb_out_framer \
  sim/ecp5/ODDRX2F.v rtl/dtt_pkg.sv rtl/common/tmr_reg.sv rtl/common/dc_sync_tmr.sv \
  rtl/common/ram_lut.sv rtl/corr/frame_fifo.sv rtl/corr/out_framer.sv \
  tb/unit/corr/tb_out_framer.sv > "$out/build_framer.log" 2>&1 \
  || { tail -30 "$out/build_framer.log"; exit 1; }

# extra random seeds go to the build folder
cases="tests/cases/corr_ghost.txt tests/cases/corr_identity.txt tests/cases/corr_match.txt tests/cases/corr_schedule.txt tests/cases/corr_counter.txt tests/cases/corr_random.txt tests/cases/corr_reset.txt"
for seed in "$@"; do
  mkdir -p "$out/seed$seed"
  python3 tb/unit/corr/corr_cases.py --out "$out/seed$seed" --seed "$seed"
  cases="$cases $out/seed$seed/corr_random.txt"
done

failed=0
for case in $cases; do
  name=$(echo "$case" | tr '/' '_')
  if "$out/obj_correlator/tb_correlator" +case="$case" > "$out/$name.log" 2>&1; then
    echo "PASS $(grep -m1 'frames' "$out/$name.log")"
  else
    echo "FAIL $case, see $out/$name.log"
    failed=$((failed + 1))
  fi
done

if "$out/obj_framer/tb_out_framer" > "$out/framer.log" 2>&1; then
  echo "PASS tb_out_framer: $(grep -m1 'words received' "$out/framer.log")"
else
  echo "FAIL tb_out_framer, see $out/framer.log"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ]
