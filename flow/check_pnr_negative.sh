#!/bin/sh
# The place-and-route gate must pass good runs and fail each bad one: check_pnr_negative.sh OUTDIR
set -e
cd "$(dirname "$0")/.."
out=${1:?usage: check_pnr_negative.sh OUTDIR}
export TMPDIR=/tmp
rm -rf "$out"
mkdir -p "$out"

# PROBE NETLISTS
# Two stages meet the 50 MHz control clock with room to spare, 64 stages in series cannot.
flow/synth.sh pnr_probe "$out/synth_good" tests/cases/pnr/pnr_probe.sv
flow/synth.sh pnr_probe "$out/synth_slow" tests/cases/pnr/pnr_probe.sv -G STAGES=64

# REAL RUNS
for seed in 1 2; do
  if ! flow/pnr.sh "$out/synth_good/pnr_probe.json" "$out/good$seed" "$seed" > "$out/good$seed.txt"; then
    cat "$out/good$seed.txt"
    echo "FAIL: the gate rejected the probe on seed $seed"
    exit 1
  fi
  echo "run passes: good probe on seed $seed"
done

# A single run must fail, and for the given reason.
expect_run_fail() {
  name=$1
  reason=$2
  if python3 flow/pnr_summary.py "$out/$name" > "$out/$name.txt"; then
    echo "FAIL: the gate passed run $name"
    exit 1
  fi
  if ! grep -q -- "$reason" "$out/$name.txt"; then
    cat "$out/$name.txt"
    echo "FAIL: the gate rejected run $name, but not for '$reason'"
    exit 1
  fi
  echo "run fails: $name, $(grep -m1 -- "$reason" "$out/$name.txt")"
}

flow/pnr.sh "$out/synth_slow/pnr_probe.json" "$out/slow" 3 > "$out/slow_run.txt" || true
expect_run_fail slow "nextpnr exited with status 1"
expect_run_fail slow "reaches .* MHz against 50.0 MHz"

if flow/pnr.sh "$out/synth_good/pnr_probe.json" "$out/allow_fail" 1 --timing-allow-fail > "$out/allow_fail.txt" 2>&1; then
  echo "FAIL: flow/pnr.sh accepted --timing-allow-fail"
  exit 1
fi
echo "run refused: $(cat "$out/allow_fail.txt")"

# BAD RUN FOLDERS, each a copy of the good run on seed 1 with one fault and a seed of its own
bad_copy() {
  rm -rf "$out/$1"
  cp -r "$out/good1" "$out/$1"
  sed -i "s/--seed 1 /--seed $2 /" "$out/$1/command.txt"
}

bad_copy hold 4
sed -i "/Program finished normally/i\\
Info: 2 Hold/min time violations (showing 10 worst paths):\\
\\
Warning: Hold/min time violation for clock '\$glbnet\$clk_osc_i\$TRELLIS_IO_IN':" "$out/hold/pnr.log"
expect_run_fail hold "2 hold or minimum-delay violations"

bad_copy hold_path_only 5
sed -i "/Program finished normally/i\\
Warning: Hold/min time violation for clock '\$glbnet\$clk_osc_i\$TRELLIS_IO_IN':" "$out/hold_path_only/pnr.log"
expect_run_fail hold_path_only "1 hold or minimum-delay violations"

bad_copy no_log 6
rm "$out/no_log/pnr.log"
expect_run_fail no_log "pnr.log is missing"

bad_copy no_status 7
rm "$out/no_status/nextpnr.status"
expect_run_fail no_status "nextpnr.status is missing"

bad_copy not_routed 8
sed -i '/Routing complete\./,$d' "$out/not_routed/pnr.log"
expect_run_fail not_routed "routing did not complete"

bad_copy cross_clock 9
sed -i "/Program finished normally/i\\
Info: Max frequency for posedge clk_a -> posedge clk_b: 41.20 MHz (FAIL at 50.00 MHz)" "$out/cross_clock/pnr.log"
expect_run_fail cross_clock "posedge clk_a -> posedge clk_b reaches 41.2 MHz"

bad_copy unparsed 10
sed -i '/Routing complete\./,$s/\(Max frequency for clock.*\) MHz (PASS/\1 GHz (PASS/' "$out/unparsed/pnr.log"
expect_run_fail unparsed "unparsed timing line"

bad_copy bands 11
sed -i 's/, 0 outside their band/, 3 outside their band/' "$out/bands/stdout.txt"
expect_run_fail bands "3 of 12 flip-flops outside their band"

bad_copy allowed 12
sed -i 's/$/ --timing-allow-fail/' "$out/allowed/command.txt"
expect_run_fail allowed "nextpnr was given --timing-allow-fail"

# SEED GATE
gate() {
  name=$1
  shift
  python3 flow/pnr_summary.py --committed "$@" > "$out/gate_$name.txt"
}

if ! gate pass "$out/good1" "$out/good2" "$out/slow" "$out/hold"; then
  cat "$out/gate_pass.txt"
  echo "FAIL: the seed gate rejected a good committed seed with one good other seed"
  exit 1
fi
echo "seed gate passes: $(tail -1 "$out/gate_pass.txt")"

expect_gate_fail() {
  name=$1
  reason=$2
  shift 2
  if gate "$name" "$@"; then
    echo "FAIL: the seed gate passed $name"
    exit 1
  fi
  if ! tail -1 "$out/gate_$name.txt" | grep -q -- "$reason"; then
    cat "$out/gate_$name.txt"
    echo "FAIL: the seed gate rejected $name, but not for '$reason'"
    exit 1
  fi
  echo "seed gate fails: $name, $(tail -1 "$out/gate_$name.txt")"
}

expect_gate_fail committed_slow "the committed seed misses" "$out/slow" "$out/good1" "$out/good2" "$out/hold"
expect_gate_fail committed_hold "the committed seed misses" "$out/hold" "$out/good1" "$out/good2" "$out/slow"
expect_gate_fail committed_missing "the committed seed misses" "$out/missing" "$out/good1" "$out/good2" "$out/slow"
expect_gate_fail no_other "none of the 3 other seeds" "$out/good1" "$out/slow" "$out/hold" "$out/no_log"
expect_gate_fail two_others "2 other seeds given" "$out/good1" "$out/good2" "$out/slow"

bad_copy repeat 1
expect_gate_fail same_seed "given twice" "$out/good1" "$out/repeat" "$out/slow" "$out/hold"
