#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/link}/tb
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module link_rx_tb -Mdir "$out/obj" -o link_rx_tb \
  rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/common/tmr_reg.sv rtl/common/dc_sync_tmr.sv \
  rtl/link/link_align.sv rtl/link/link_fifo.sv rtl/link/link_rx.sv sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v \
  tb/unit/link/link_rx_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

cases=$(grep -v '^#' tests/cases/link_unit.txt)
[ $# -gt 0 ] && cases=$(printf '%s\n' "$@")

echo "$cases" | while read -r name channel seed closed jitter drift; do
  [ -z "$name" ] && continue
  log="$out/$name-$channel-$seed.log"
  eye=""
  [ -n "$closed" ] && eye="+closed=$closed +jitter=$jitter"
  [ -n "$drift" ] && eye="$eye +drift=$drift"
  if timeout 1200 "$out/obj/link_rx_tb" +test="$name" +channel="$channel" +seed="$seed" $eye > "$log" 2>&1 \
     && grep -q "^PASS $name " "$log"; then
    echo "PASS $name channel $channel $eye"
  else
    echo "FAIL $name channel $channel $eye (see $log)"
  fi
done | tee "$out/summary.txt"

pass=$(grep -c '^PASS' "$out/summary.txt" || true)
fail=$(grep -c '^FAIL' "$out/summary.txt" || true)
echo "$pass passed, $fail failed"
[ "$pass" -gt 0 ] && [ "$fail" -eq 0 ]
