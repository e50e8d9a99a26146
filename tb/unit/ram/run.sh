#!/bin/sh
# Build the distributed RAM testbench with the upset hook and flip one cell per case.
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit/ram}
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

build() {
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DDTT_FAULT \
    --top-module tb_ram_lut -Mdir "$1" -o tb_ram_lut "$2" tb/unit/ram/tb_ram_lut.sv > "$1.log" 2>&1
}

# RAM, bit, picoseconds
cases="
tb_ram_lut.u_tmr.g_copy[0].u_ram 0 5000
tb_ram_lut.u_tmr.g_copy[1].u_ram 77 55000
tb_ram_lut.u_tmr.g_copy[2].u_ram 148 155000
tb_ram_lut.u_plain 148 55000
tb_ram_lut.u_plain 0 155000
"

build "$out/obj" rtl/common/ram_lut.sv || { echo "FAIL build, see $out/obj.log"; exit 1; }
n=0
echo "$cases" | while read -r ram bit ps; do
  [ -z "$ram" ] && continue
  n=$((n + 1))
  log="$out/case$n.log"
  "$out/obj/tb_ram_lut" +fault_reg="$ram" +fault_bit="$bit" +fault_ps="$ps" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q '^PASS ' "$log"; then
    grep '^PASS ' "$log"
  else
    echo "FAIL $ram bit $bit at $ps ps, see $log"
    grep '^FAIL' "$log" | head -3 | sed 's/^/  /'
  fi
done | tee "$out/summary.txt"

# A vote taken from the upset copy alone must fail.
sed 's/^  assign rdata = (copy_rdata\[0\] & copy_rdata\[1\]) | .*;$/  assign rdata = copy_rdata[1];/' \
  rtl/common/ram_lut.sv > "$out/ram_lut_one_copy.sv"
if cmp -s rtl/common/ram_lut.sv "$out/ram_lut_one_copy.sv"; then
  echo "FAIL the single-copy read was not planted" | tee -a "$out/summary.txt"
elif ! build "$out/one_copy" "$out/ram_lut_one_copy.sv"; then
  echo "FAIL build of the single-copy read, see $out/one_copy.log" | tee -a "$out/summary.txt"
elif "$out/one_copy/tb_ram_lut" +fault_reg="tb_ram_lut.u_tmr.g_copy[1].u_ram" +fault_bit=77 +fault_ps=55000 \
       > "$out/one_copy_run.log" 2>&1; then
  echo "FAIL the testbench passed a read from the upset copy alone" | tee -a "$out/summary.txt"
else
  echo "PASS caught: $(grep -m1 '^FAIL' "$out/one_copy_run.log" | cut -c1-60)" | tee -a "$out/summary.txt"
fi

pass=$(grep -c '^PASS' "$out/summary.txt")
fail=$(grep -c '^FAIL' "$out/summary.txt")
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ] && [ "$pass" -eq 6 ]
