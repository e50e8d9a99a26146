#!/bin/sh
# Build the histogram plane testbench and run its cases against the way model: run.sh [case seed [options]]
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/hist/tb}
hist=${HIST_RTL:-rtl/hist}
mkdir -p "$out"
export TMPDIR=/tmp

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module hist_plane_tb -Mdir "$out/obj" -o hist_plane_tb \
  rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/common/tmr_reg.sv \
  $hist/hist_ram.sv $hist/hist_decode.sv $hist/hist_way.sv $hist/hist_bank.sv \
  $hist/hist_plane.sv tb/unit/hist/hist_plane_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# case seed, and what the check must see besides the model's words
cases="
random 11
random 12
random 13
burst 14
burst 15
hot 16
forward 17 --cover=forward1,forward2,forward3
last 18
first 21
ecc 19 --expect=corrected=1,uncorrectable=4
refuse 22 --expect=corrected=0,uncorrectable=0
sweep 20 --expect=sweeps=4
"
[ $# -gt 0 ] && cases="$*"

echo "$cases" | while read -r name seed options; do
  [ -z "$name" ] && continue
  run="$out/$name-$seed"
  if python3 tb/unit/hist/stream.py make "$name" "$seed" "$run.stim" > "$run.log" 2>&1 \
     && timeout 1200 "$out/obj/hist_plane_tb" +stim="$run.stim" +dump="$run.dump" >> "$run.log" 2>&1 \
     && python3 tb/unit/hist/stream.py check "$run.stim" "$run.dump" $options >> "$run.log" 2>&1; then
    echo "PASS $name seed $seed: $(tail -1 "$run.log")"
  else
    echo "FAIL $name seed $seed (see $run.log)"
  fi
done | tee "$out/summary.txt"

# decoder against secded64_decode, every input
if yosys -q -p "read_slang rtl/gen/dtt_constants_pkg.sv rtl/hist/hist_decode.sv tb/unit/hist/hist_decode_equiv.sv \
     --top hist_decode_equiv; proc; flatten; opt; sat -prove differ 0 -verify" > "$out/decode_equiv.log" 2>&1; then
  echo "PASS decode_equiv"
else
  echo "FAIL decode_equiv (see $out/decode_equiv.log)"
fi | tee -a "$out/summary.txt"

pass=$(grep -c '^PASS' "$out/summary.txt" || true)
fail=$(grep -c '^FAIL' "$out/summary.txt" || true)
echo "$pass cases passed, $fail failed"
[ "$fail" -eq 0 ]
