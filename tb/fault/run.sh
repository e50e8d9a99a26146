#!/usr/bin/env bash
# Usage: tb/fault/run.sh [--no-build], ROLES="ram directed" to run only those rows of the plan
set -u

export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/fault}
JOBS=${JOBS:-8}
SEED=${SEED:-1}
CASE_TIMEOUT=${CASE_TIMEOUT:-300}
cd "$ROOT" || exit 2

# BUILD
binary=$BUILD_DIR/obj_fault/tb_dtt_fault
if [ "${1:-}" != --no-build ]; then
  if ! BUILD_DIR=$BUILD_DIR JOBS=$JOBS tb/fault/build.sh; then
    tail -n 30 "$BUILD_DIR/logs/build.log"
    echo "FAIL fault: build failed"
    exit 1
  fi
fi

# INSTANCE LIST AND PLAN
# The list comes from the elaborated model, so every tmr_copy triple, every plain register with
# a fault_upset hook and every ram_lut is found whatever the units are called.
if ! "$binary" tests/cases/idle --fault-list > "$BUILD_DIR/registers.txt"; then
  cat "$BUILD_DIR/registers.txt"
  echo "FAIL fault: no register list"
  exit 1
fi
if grep -v -E '^(REG|PLAIN|RAM) ' "$BUILD_DIR/registers.txt"; then
  echo "FAIL fault: register list has errors"
  exit 1
fi

# A clean run of each RAM case lists the RAM writes, on which the RAM upsets are timed.
rm -rf "$BUILD_DIR/census"
mkdir -p "$BUILD_DIR/census"
starts=$(python3 tb/fault/fault.py census --cases tb/fault/cases.txt) || exit 1
census=()
while read -r case start; do
  timeout "$CASE_TIMEOUT" "$binary" "tests/cases/$case" --timeout "$((CASE_TIMEOUT - 10))" "+fault_census=$start" \
    > "$BUILD_DIR/census/$case.log" 2>&1
  if ! grep -q "^PASS $case:" "$BUILD_DIR/census/$case.log"; then
    grep -E '^(FAIL|ERROR) ' "$BUILD_DIR/census/$case.log"
    echo "FAIL fault: census run of $case did not pass"
    exit 1
  fi
  census+=(--census "$case=$BUILD_DIR/census/$case.log")
done <<< "$starts"
python3 tb/fault/fault.py plan --cases tb/fault/cases.txt --registers "$BUILD_DIR/registers.txt" \
  --seed "$SEED" "${census[@]}" --out "$BUILD_DIR/plan.txt" || exit 1

# RUNS
rm -rf "$BUILD_DIR/runs"
mkdir -p "$BUILD_DIR/runs"
# shellcheck disable=SC2016
awk -v roles="${ROLES:-}" 'roles == "" || index(" " roles " ", " " $2 " ")' "$BUILD_DIR/plan.txt" |
xargs -P "$JOBS" -L 1 sh -c \
  'timeout '"$CASE_TIMEOUT"' "$0" "tests/cases/$9" --timeout '"$((CASE_TIMEOUT - 10))"' \
     "+fault_reg=$5" "+fault_copies=$6" "+fault_bit=$7" "+fault_ps=$8" > "'"$BUILD_DIR"'/runs/$1.log" 2>&1
   echo $? > "'"$BUILD_DIR"'/runs/$1.rc"' \
  "$binary"

# SUMMARY
python3 tb/fault/fault.py summary --cases tb/fault/cases.txt --plan "$BUILD_DIR/plan.txt" --logs "$BUILD_DIR/runs" \
  ${ROLES:+--roles "$ROLES"} | tee "$BUILD_DIR/summary.txt"
exit "${PIPESTATUS[0]}"
