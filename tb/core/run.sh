#!/usr/bin/env bash
# Usage: tb/core/run.sh [selftest | case ...]
set -u

export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/core}
CASE_TIMEOUT=${CASE_TIMEOUT:-300}
RX_LATENCY=${RX_LATENCY:-5}
cd "$ROOT" || exit 2
mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/cases"

# CASES
# Without arguments the self-test and the core cases run. The argument selftest runs the self-test alone.
core_cases=(idle review_noise_pair single_muon review_vertical_871mm review_mirror_ghost link_errors
            review_drift16_last_slot full_lanes muons_noise track_five_hits muon_cell_repeats
            review_five_hits_one_crossing review_four_peaks_one_group)
selftest=0
cases=()
if [ $# -eq 0 ]; then
  selftest=1
  for name in "${core_cases[@]}"; do cases+=("tests/cases/$name"); done
elif [ "$*" = selftest ]; then
  selftest=1
else
  for name in "$@"; do
    if [ -d "$name" ]; then cases+=("${name%/}")
    else cases+=("tests/cases/$name")
    fi
  done
fi

# BUILD
packages=(rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/vote/vote_pkg.sv rtl/fit/fit_pkg.sv)
sources=(rtl/common/ram_sdp.sv rtl/common/tmr_reg.sv rtl/common/ram_lut.sv
         $(ls rtl/vote/*.sv rtl/hist/*.sv rtl/peak/*.sv rtl/fit/*.sv | grep -v '_pkg\.sv$')
         rtl/corr/corr_ghost.sv rtl/corr/corr_match.sv rtl/corr/correlator.sv)
# TRACE=1 adds FST tracing, and each case then writes $BUILD_DIR/waves/<case>.fst.
# REPLAY=1 feeds the correlator with the model's segments instead of those of seg_sl.
binary=$BUILD_DIR/obj/core_tb
trace_build=()
if [ "${TRACE:-0}" = 1 ]; then
  trace_build=(--trace-fst --trace-structs)
  mkdir -p "$BUILD_DIR/waves"
fi
rm -f "$binary"
# Split functions and initial code at -O0 cut the C++ build to under half.
if ! verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --top-module core_top "${trace_build[@]}" \
    -Mdir "$BUILD_DIR/obj" -o core_tb -j "${BUILD_JOBS:-3}" --output-split-cfuncs 1000 \
    -CFLAGS "-std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
    "${packages[@]}" "${sources[@]}" tb/core/core_top.sv tb/core/core_main.cpp \
    > "$BUILD_DIR/logs/build.log" 2>&1; then
  tail -n 20 "$BUILD_DIR/logs/build.log"
  for folder in "${cases[@]}"; do echo "FAIL $(basename "$folder"): could not run: build failed"; done
  echo "0 passed, $((${#cases[@]} + 5 * selftest)) failed"
  exit 1
fi

passed=0
failed=0
count() { case $1 in PASS*) passed=$((passed + 1)) ;; *) failed=$((failed + 1)) ;; esac; echo "$1"; }

# CHECKER SELF-TEST
# Each planted difference in the model's files must fail the run with a line that the unplanted run lacks.
plant() {
  local test=$1 case=$2 file=$3 program=$4 want=$5
  local work=$BUILD_DIR/cases/selftest_$test
  local log=$BUILD_DIR/logs/selftest_$test.log
  if ! python3 model/dump_core.py "tests/cases/$case" "$work" --rx-latency "$RX_LATENCY" > "$log" 2>&1; then
    count "FAIL selftest_$test: could not run: dump of $case failed"
    return
  fi
  cp "$work/$file" "$work/unplanted.txt"
  awk "$program" "$work/unplanted.txt" > "$work/$file"
  if cmp -s "$work/$file" "$work/unplanted.txt"; then
    count "FAIL selftest_$test: nothing planted in $file"
    return
  fi
  timeout "$CASE_TIMEOUT" "$binary" "$work/core_in.txt" "$work/core_expect.txt" "$work/core_votes.txt" \
    --name "selftest_$test" >> "$log" 2>&1
  if grep -q "^FAIL selftest_$test" "$log" && grep -qE -- "$want" "$log" && ! grep -qE -- "$want" "$probe/run.log"; then
    count "PASS selftest_$test: planted difference caught"
  else
    count "FAIL selftest_$test: planted difference not reported as '$want', see $log"
  fi
}

if [ "$selftest" = 1 ]; then
  probe=$BUILD_DIR/cases/selftest_probe
  mkdir -p "$probe"
  python3 model/dump_core.py tests/cases/single_muon "$probe" --rx-latency "$RX_LATENCY" > "$probe/dump.log" 2>&1
  timeout "$CASE_TIMEOUT" "$binary" "$probe/core_in.txt" "$probe/core_expect.txt" "$probe/core_votes.txt" \
    > "$probe/run.log" 2>&1
  frame_t0=$(awk '/^range/ { print $2 + 100 }' "$probe/core_in.txt" 2>/dev/null)
  vote=($(awk '$1 == "vote" { print $2, $3; exit }' "$probe/core_votes.txt" 2>/dev/null))
  landed=($(awk '$1 == "vote" && $11 == 1 { print $2, $4, $7 % 4096, $8, $9; exit }' "$probe/core_votes.txt" 2>/dev/null))

  plant frame single_muon core_expect.txt \
    "\$1 == \"frame\" && \$2 == $frame_t0 { \$3 = substr(\$3, 1, 3) \"4\" substr(\$3, 5) } { print }" \
    "frames: t0 $(printf '%03x' $((frame_t0 % 4096))) got"
  plant vote single_muon core_votes.txt \
    '$1 == "vote" && !done { $10 = substr($10, 1, 15) (substr($10, 16) == "0" ? "1" : "0"); done = 1 } { print }' \
    "^  cycle ${vote[1]} .* votes: sl${vote[0]} vote words"
  plant landed single_muon core_votes.txt \
    '$1 == "vote" && $11 == 1 && !done { $11 = 0; done = 1 } { print }' \
    "scan: sl${landed[0]} way ${landed[1]} scan word group t0 $(printf '%03x' "${landed[2]}") pg ${landed[3]} layer ${landed[4]} flags"
  plant segment single_muon core_expect.txt \
    '$1 == "segment" && !done { $8 = $8 + 1; done = 1 } { print }' \
    "segments: rtl .*, model sl[01] t0"
  plant counter single_muon core_expect.txt \
    '$1 == "count" && $2 == "skipped_words_sl0" { $3 = $3 + 1 } { print }' \
    "counters: .*vote_skipped_words_sl0"
fi

# RUN
for folder in "${cases[@]}"; do
  name=$(basename "$folder")
  work=$BUILD_DIR/cases/$name
  log=$BUILD_DIR/logs/$name.log
  if ! python3 model/dump_core.py "$folder" "$work" --rx-latency "$RX_LATENCY" > "$log" 2>&1; then
    count "FAIL $name: could not run: $(tail -n 1 "$log")"
    continue
  fi
  options=()
  [ "${TRACE:-0}" = 1 ] && options+=(--trace "$BUILD_DIR/waves/$name.fst")
  [ "${REPLAY:-0}" = 1 ] && options+=(--replay)
  timeout "$CASE_TIMEOUT" "$binary" "$work/core_in.txt" "$work/core_expect.txt" "$work/core_votes.txt" \
    --name "$name" "${options[@]}" >> "$log" 2>&1
  rc=$?
  result=$(grep -E "^(PASS|FAIL) $name" "$log" | tail -n 1)
  if [ $rc -eq 124 ]; then count "FAIL $name: timed out after $CASE_TIMEOUT s"
  elif [ -z "$result" ]; then count "FAIL $name: exit code $rc without a result, see $log"
  elif [ $rc -ne 0 ] && [ "${result#PASS}" != "$result" ]; then count "FAIL $name: exit code $rc after $result"
  else count "$result"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $((passed + failed)) -gt 0 ]
