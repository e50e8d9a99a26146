#!/usr/bin/env bash
# Usage: tb/top/mock/selftest.sh
set -u

export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tb}
MOCK=tb/top/mock
cd "$ROOT" || exit 2

# BUILD AGAINST THE MOCK TOP
mkdir -p "$BUILD_DIR/mock"
binary=$BUILD_DIR/obj_mock/tb_mock
if ! verilator --cc --exe --build --timing --no-sched-zero-delay -O3 -Wall \
    -j "$(nproc)" --top-module tb_top --Mdir "$BUILD_DIR/obj_mock" -o tb_mock \
    -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
    $MOCK/dtt_top.sv tb/top/tb_top.sv tb/top/tb_main.cpp tb/top/dtt_case.cpp \
    > "$BUILD_DIR/mock/build.log" 2>&1; then
  tail -n 30 "$BUILD_DIR/mock/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# A case whose register readback cannot match
bad_read=$BUILD_DIR/mock/bad_read
rm -rf "$bad_read"
cp -r $MOCK/basic "$bad_read"
sed -i 's/^read THRESHOLD 0003$/read THRESHOLD 0004/' "$bad_read/setup.txt"

# A timed read that cannot match and ends after the last checked frame
late_read=$BUILD_DIR/mock/late_read
rm -rf "$late_read"
cp -r $MOCK/basic "$late_read"
echo "at 830 read 55 0001" >> "$late_read/setup.txt"

# From crossing 820 on the mock sends the next crossing's frame, as a board does after a reload
# with one more crossing of latency, and the case names the change with a latency line.
ahead=$BUILD_DIR/mock/ahead
rm -rf "$ahead"
mkdir -p "$ahead"
cp $MOCK/basic/stim.txt "$ahead"
printf 'idle 1000\nat 81f latency 47\n' > "$ahead/setup.txt"
declare -A good_frame
while read -r address frame; do good_frame[$((16#${address#@}))]=$frame; done < $MOCK/frames_good.mem
for crossing in $(seq $((16#810)) $((16#82e))); do
  if [ "$crossing" -lt $((16#820)) ]; then source=$crossing; else source=$((crossing + 1)); fi
  frame=${good_frame[$source]:-$(printf '%03x%021d' $((source - 48)) 0)}
  printf '@%03x %s\n' "$crossing" "$frame" >> "$ahead/frames.mem"
  flag=
  if [ "$crossing" -eq $((16#81f)) ] || [ "$crossing" -eq $((16#820)) ]; then flag=" gap"; fi
  printf '%03x %s%s\n' "$crossing" "$frame" "$flag" >> "$ahead/expect.txt"
done

passed=0
failed=0

# Each run gives the outcome it must have and the text its summary must contain.
check() {
  local label=$1 outcome=$2 pattern=$3
  shift 3
  local log=$BUILD_DIR/mock/$label.log
  "$binary" "$@" > "$log" 2>&1
  local rc=$?
  local line
  line=$(grep -E '^(PASS|FAIL|ERROR|DIAG) ' "$log" | tail -n 1)
  local wanted=1
  case $outcome in PASS) wanted=0 ;; DIAG) wanted=3 ;; esac
  if [ $rc -eq $wanted ] && [[ "$line" == *"$pattern"* ]]; then
    echo "ok   $label: $line"
    passed=$((passed + 1))
  else
    echo "BAD  $label: wanted $outcome with '$pattern', exit $rc: ${line:-no summary, see $log}"
    failed=$((failed + 1))
  fi
}

lanes="+mock_check_lanes=fdfb +mock_delay_1=700 +mock_delay_7=12000 +mock_delay_10=5000 +mock_delay_15=30000"
good=+mock_frames=$MOCK/frames_good.mem

check good         PASS "32 crossings 810 to 82f" $MOCK/basic $good $lanes
check late_output  PASS "output phase 11001 to" $MOCK/basic $good $lanes +mock_out_delay=11000
check wrong_bit    FAIL "crossing 819: got"       $MOCK/basic +mock_frames=$MOCK/frames_flip.mem
check one_late     FAIL "crossing 810: frame"     $MOCK/basic $good +mock_late=1
check or_empty     FAIL "crossing 81e: got"       $MOCK/basic +mock_frames=$MOCK/frames_wrong_or_empty.mem
check half_late    FAIL "carries crossing"        $MOCK/basic $good +mock_out_delay=14000
check bad_read     FAIL "returned 3, expected 4"  "$bad_read" $good
check late_read    FAIL "returned 0, expected 1" "$late_read" $good
check gap_silent   PASS "29 crossings 810 to 82f" $MOCK/basic $good +mock_silent_from=828 +mock_silent_count=3
check silent       FAIL "no frame in crossing 827" $MOCK/basic $good +mock_silent_from=827 +mock_silent_count=2
check diagnosis    DIAG "latency 49 basic: 32"    $MOCK/basic $good +mock_late=1 --latency 49
check lane_delay   FAIL "carries crossing"        $MOCK/basic $good +mock_delay_7=14083 $lanes
check ahead        PASS "31 crossings 810 to 82e" "$ahead" +mock_frames=$ahead/frames.mem
check ahead_unset  FAIL "crossing 820: frame"     $MOCK/basic +mock_frames=$ahead/frames.mem
check ahead_late   FAIL "crossing 821: frame"     "$ahead" $good

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
