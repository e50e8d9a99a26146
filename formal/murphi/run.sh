#!/usr/bin/env bash
# Usage: run.sh [OUTDIR] [model.m ...]   (default: every model in this folder)
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$here/../../build/murphi
if [ $# -gt 0 ] && [ "${1%.m}" = "$1" ]; then
  out=$1
  shift
fi
limit=${MURPHI_TIMEOUT:-300}
threads=${MURPHI_THREADS:-0}
mkdir -p "$out"

if [ $# -eq 0 ]; then
  set -- "$here"/hist_bank.m "$here"/hist_rmw.m
fi

status=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  if ! rumur --threads "$threads" --output "$out/$name.c" "$model" > "$log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model (see $log)"
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $log)"
    status=1
    continue
  fi

  timeout "$limit" "$out/$name" --counterexample-trace diff >> "$log" 2>&1
  rc=$?
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -1)

  # Pass only on a clean exit with the verifier's own verdict in the log.
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit}s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -m1 -E 'Assertion failed|failed|undefined|deadlock|overflow' "$log" | sed 's/^[[:space:]]*//')
    echo "FAIL $name: ${reason:-verifier exit code $rc}"
    status=1
  else
    echo "PASS $name: $states"
  fi
done

exit $status
