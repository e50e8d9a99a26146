#!/bin/sh
# Plant differences in copies of the RTL and of the way model; each must fail its case.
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

# a head whose word was read in the cycle before is still issued, which the write order assertion must catch
mkdir -p "$out/rtl_late"
cp rtl/hist/*.sv "$out/rtl_late/"
sed -i -e 's/late\[h\]\[p\]           = present\[h\]\[p\] \&\& ahead\[h\]\[p\]\[7\];/late[h][p]           = present[h][p] \&\& ahead[h][p][7] \&\& ahead[h][p] != 8'"'"'hff;/' \
       -e 's/ready\[h\]\[p\]          = present\[h\]\[p\] \&\& !ahead\[h\]\[p\]\[7\];/ready[h][p]          = present[h][p] \&\& (!ahead[h][p][7] || ahead[h][p] == 8'"'"'hff);/' \
       "$out/rtl_late/hist_bank.sv"
if [ "$(diff rtl/hist/hist_bank.sv "$out/rtl_late/hist_bank.sv" | grep -c '^>')" -ne 2 ]; then
  echo "FAIL the late-window fault was not planted"
  status=1
elif BUILD_DIR="$out/late_run" HIST_RTL="$out/rtl_late" tb/unit/hist/run.sh next_turn 21 > "$out/late.log" 2>&1; then
  echo "FAIL the testbench passed the RTL that issues a vote after its read"
  status=1
elif ! grep -q "issued after its scan read" "$out/late_run/next_turn-21.log"; then
  echo "FAIL the write order assertion did not fire"
  status=1
else
  echo "PASS caught: $(grep -m1 -o 'way [0-9]*: vote .*' "$out/late_run/next_turn-21.log")"
fi

# the model takes a sixteenth word into a queue
cp -r model/dtt "$out/model/"
sed -i 's/^QUEUE_CAPACITY = 15 /QUEUE_CAPACITY = 16 /' "$out/model/dtt/waysim.py"
if cmp -s model/dtt/waysim.py "$out/model/dtt/waysim.py"; then
  echo "FAIL the model fault was not planted"
  status=1
elif BUILD_DIR="$out/model_run" HIST_MODEL="$out/model" tb/unit/hist/run.sh hot 16 > "$out/model.log" 2>&1; then
  echo "FAIL the testbench passed the model with queues of 16"
  status=1
elif ! grep -q "^ERROR full drops" "$out/model_run/hot-16.log"; then
  echo "FAIL the model with queues of 16 failed without a difference in the full drops"
  status=1
else
  echo "PASS caught: $(grep -m1 '^FAIL' "$out/model.log")"
fi
exit $status
