#!/bin/sh
# Synthesise one top for the device: synth.sh TOP OUTDIR [read_slang arguments]
set -e
cd "$(dirname "$0")/.."
top=$1
out=$2
shift 2
mkdir -p "$out"
export TMPDIR=/tmp

sources="$(flow/rtl_files.sh | tr '\n' ' ') $*"
yosys -q -l "$out/synth.log" -p "
  read_slang --best-effort-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top $top
  synth_ecp5 -top $top -run :check
  autoname
  hierarchy -check
  check -noinit
  blackbox =A:whitebox
  tee -q -o $out/stat.txt stat
  write_json $out/$top.json
"
