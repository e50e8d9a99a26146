#!/usr/bin/env bash
# Each model, with one decision of the specification undone, must fail: negative.sh [OUTDIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi_negative}
mkdir -p "$out"
status=0

plant() {
  local name=$1 model=$2 script=$3
  sed "$script" "$here/$model.m" > "$out/$name.m"
  if cmp -s "$here/$model.m" "$out/$name.m"; then
    echo "FAIL $name: the change was not made"
    status=1
  elif "$here/run.sh" "$out" "$out/$name.m" > "$out/$name.result" 2>&1; then
    echo "FAIL $name: the model passes"
    status=1
  elif ! grep -q "Assertion failed" "$out/$name.result"; then
    echo "FAIL $name: no counterexample, $(cat "$out/$name.result")"
    status=1
  else
    echo "PASS $name: $(grep -o 'Assertion failed.*' "$out/$name.result" | sed 's/^.*: //')"
  fi
}

# a vote for the next turn handed over from the start of its group's scan
plant group_window hist_bank 's/^  if t then return false; end;$/  if t then return now > SCAN; end;/'

# the sweep ends with its last read issued, not drained
plant no_drain hist_bank '/^  & forall i: 0..DEPTH-1 do pipe\[i\].kind != OP_SCAN end$/d'

# a word handed over in a scan cycle of its way
plant scan_cycle hist_bank '/^  if scan_cycle(now) then return false; end;$/d'

# no forwarding from the operation three cycles ahead
plant no_near3 hist_rmw '/^    elsif r.near3 then$/,+1d'

exit $status
