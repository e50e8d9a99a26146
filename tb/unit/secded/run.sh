#!/bin/sh
# Build the SECDED testbench and run it, then run it again on a copy of the code with a planted fault.
set -e
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=${BUILD_DIR:-build/unit/secded}
mkdir -p "$out/planted"

build() {
  verilator --binary --timing --build-jobs 2 -Wall -Wno-fatal -Wno-TIMESCALEMOD -O2 --top-module secded_tb \
    -Mdir "$out/$1" -o secded_tb "$2/secded_pkg.sv" "$2/secded.sv" tb/unit/secded/secded_tb.sv \
    > "$out/$1.log" 2>&1 || { tail -30 "$out/$1.log"; exit 1; }
}

build obj rtl/common
"$out/obj/secded_tb" | tee "$out/run.log"
grep -q "secded_tb PASSED" "$out/run.log"

# The decoder no longer repairs data bit 0.
cp rtl/common/secded_pkg.sv rtl/common/secded.sv "$out/planted/"
sed -i 's/assign data\[i\] = code\[i\] ^ (odd/assign data[i] = code[i] ^ (i != 0 \&\& odd/' "$out/planted/secded.sv"
if cmp -s rtl/common/secded.sv "$out/planted/secded.sv"; then
  echo "the fault was not planted"
  exit 1
fi
build obj_planted "$out/planted"
"$out/obj_planted/secded_tb" > "$out/run_planted.log"
if grep -q "secded_tb PASSED" "$out/run_planted.log" || ! grep -q "secded_tb FAILED" "$out/run_planted.log"; then
  echo "secded_tb did not fail on the planted fault"
  exit 1
fi
echo "secded_tb failed on the planted fault, as it must"
