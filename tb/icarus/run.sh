#!/usr/bin/env bash
# Usage: tb/icarus/run.sh [vvp plusargs, e.g. +release_limit=3000 +check_span=1000 +force_at=100 +full_powerup]
set -u

export TMPDIR=/tmp
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/fourstate}
RUN_TIMEOUT=${RUN_TIMEOUT:-3000}
cd "$ROOT" || exit 2
mkdir -p "$BUILD_DIR"

fail() {
  echo "FAIL fourstate: $1"
  exit 1
}

# ELABORATION
# Icarus Verilog 13 cannot read the RTL itself, so yosys elaborates it and writes a
# netlist of processes, muxes and memories without optimisation. Registers stay
# uninitialised, so X propagates as in the RTL, and more pessimistically through muxes.
yosys -q -l "$BUILD_DIR/elaborate.log" -p "
  read_slang --best-effort-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v $(flow/rtl_files.sh | tr '\n' ' ') --top dtt_top
  hierarchy -top dtt_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $BUILD_DIR/dtt_top_net.v
" > "$BUILD_DIR/elaborate.out" 2>&1 || fail "yosys elaboration failed, see $BUILD_DIR/elaborate.log"

# BUILD
/usr/local/bin/iverilog -g2012 -o "$BUILD_DIR/fourstate.vvp" -s tb_fourstate \
  tb/icarus/tb_fourstate.sv "$BUILD_DIR/dtt_top_net.v" sim/ecp5/*.v > "$BUILD_DIR/build.log" 2>&1 \
  || fail "iverilog failed, see $BUILD_DIR/build.log"

# RUN
timeout "$RUN_TIMEOUT" /usr/local/bin/vvp -n "$BUILD_DIR/fourstate.vvp" "$@" > "$BUILD_DIR/run.log" 2>&1
status=$?
grep -v '^VCD\|^\$finish' "$BUILD_DIR/run.log" | tail -n 40
[ "$status" = 124 ] && fail "time-out after $RUN_TIMEOUT s"
[ "$status" = 0 ] || fail "vvp exit status $status"
line=$(grep -E '^(PASS|FAIL) fourstate' "$BUILD_DIR/run.log" | tail -n 1)
[ -n "$line" ] || fail "no result line in $BUILD_DIR/run.log"
case $line in PASS*) exit 0 ;; *) exit 1 ;; esac
