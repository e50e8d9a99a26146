#!/bin/sh
# List the voted distributed RAMs of the elaborated design as path, width and depth: list_ram_tmr.sh TOP [extra sources]
set -e
cd "$(dirname "$0")/.."
top=$1
shift
export TMPDIR=/tmp
memories=$(yosys -q -p "read_slang --best-effort-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v $(flow/rtl_files.sh | tr '\n' ' ') $* --top $top; tee -q -o /dev/stdout dump ram_lut\$*/m:mem")
printf '%s\n' "$memories" | awk -v top="$top." '
  /^module / { path = substr($2, length("\\ram_lut$") + 1) }
  /^  memory / && sub("\\.g_copy\\[0\\]\\.u_ram$", "", path) && sub("^" top, "", path) { print path, $3, $5 }'
