#!/bin/sh
# Plant differences in copies of the RTL and of the stream model; each must fail its case.
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/hist/negative}
rm -rf "$out"
mkdir -p "$out/rtl" "$out/model"
export TMPDIR=/tmp
status=0

# the write of the operation three cycles ahead is not forwarded
cp rtl/hist/*.sv "$out/rtl/"
sed -i 's/r_near3     <= near3;/r_near3     <= 1'"'"'b0;/' "$out/rtl/hist_way.sv"
if cmp -s rtl/hist/hist_way.sv "$out/rtl/hist_way.sv"; then
  echo "FAIL the RTL fault was not planted"
  status=1
elif BUILD_DIR="$out/rtl_run" HIST_RTL="$out/rtl" tb/unit/hist/run.sh forward 17 > "$out/rtl.log" 2>&1; then
  echo "FAIL the testbench passed the RTL without the third forwarding distance"
  status=1
elif ! grep -q "^ERROR cycle .*: scan" "$out/rtl_run/forward-17.log"; then
  echo "FAIL the RTL without the third forwarding distance failed without a lost flag"
  status=1
else
  echo "PASS caught: $(grep -m1 '^FAIL' "$out/rtl.log")"
fi

# a word handed over in the cycle before its read is refused
mkdir -p "$out/rtl_refuse"
cp rtl/hist/*.sv "$out/rtl_refuse/"
sed -i 's/^                \&\& ahead != 8'"'"'d0 \&\& ahead <= 8'"'"'(VOTE_LEAD);$/                \&\& ahead > 8'"'"'d1 \&\& ahead <= 8'"'"'(VOTE_LEAD);/' "$out/rtl_refuse/hist_bank.sv"
if cmp -s rtl/hist/hist_bank.sv "$out/rtl_refuse/hist_bank.sv"; then
  echo "FAIL the refusal fault was not planted"
  status=1
elif BUILD_DIR="$out/refuse_run" HIST_RTL="$out/rtl_refuse" tb/unit/hist/run.sh last 18 > "$out/refuse.log" 2>&1; then
  echo "FAIL the testbench passed the RTL that refuses words in the cycle before their read"
  status=1
elif ! grep -q "^ERROR the RTL refused" "$out/refuse_run/last-18.log"; then
  echo "FAIL the RTL that refuses words in the cycle before their read failed without refused words"
  status=1
else
  echo "PASS caught: $(grep -m1 '^ERROR the RTL refused' "$out/refuse_run/last-18.log")"
fi

# a word up to a ring ahead of its read is taken, as before the lead bound
mkdir -p "$out/rtl_ring"
cp rtl/hist/*.sv "$out/rtl_ring/"
sed -i 's/^                \&\& ahead != 8'"'"'d0 \&\& ahead <= 8'"'"'(VOTE_LEAD);$/                \&\& ahead != 8'"'"'d0 \&\& !ahead[7];/' "$out/rtl_ring/hist_bank.sv"
if cmp -s rtl/hist/hist_bank.sv "$out/rtl_ring/hist_bank.sv"; then
  echo "FAIL the ring bound was not planted"
  status=1
elif BUILD_DIR="$out/ring_run" HIST_RTL="$out/rtl_ring" tb/unit/hist/run.sh refuse 22 > "$out/ring.log" 2>&1; then
  echo "FAIL the testbench passed the RTL that takes words up to a ring ahead"
  status=1
elif ! grep -q "^ERROR the RTL refused" "$out/ring_run/refuse-22.log"; then
  echo "FAIL the RTL that takes words up to a ring ahead failed without a refusal count"
  status=1
else
  echo "PASS caught: $(grep -m1 '^ERROR the RTL refused' "$out/ring_run/refuse-22.log")"
fi

# the stream hands words over two cycles late, which the issue rule assertion must catch
cp -r model/dtt "$out/model/"
sed -i 's/^    return 2 \* t0g + SCAN_OFFSET + (pg >> 1)$/    return 2 * t0g + SCAN_OFFSET + 2 + (pg >> 1)/' "$out/model/dtt/tablepath.py"
if cmp -s model/dtt/tablepath.py "$out/model/dtt/tablepath.py"; then
  echo "FAIL the stream fault was not planted"
  status=1
elif BUILD_DIR="$out/model_run" HIST_MODEL="$out/model" tb/unit/hist/run.sh last 18 > "$out/model.log" 2>&1; then
  echo "FAIL the testbench passed words handed over after their read"
  status=1
elif ! grep -q "before its scan read, not 1 to 45" "$out/model_run/last-18.log"; then
  echo "FAIL the issue rule assertion did not fire"
  status=1
else
  echo "PASS caught: $(grep -m1 -o 'bank [0-9]*: word .*' "$out/model_run/last-18.log")"
fi
exit $status
