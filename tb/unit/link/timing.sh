#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/link}/pnr
seeds=${*:-1}
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/gen/dtt_constants_pkg.sv rtl/dtt_pkg.sv rtl/common/tmr_reg.sv rtl/common/dc_sync_tmr.sv
  rtl/link/link_align.sv rtl/link/link_fifo.sv rtl/link/link_rx.sv tb/unit/link/link_rx_timing.sv"
sources=$(echo $sources)

yosys -q -l "$out/synth.log" -p "
  read_slang --best-effort-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top link_rx_timing
  synth_ecp5 -top link_rx_timing -json $out/link_rx_timing.json
  tee -q -o $out/stat.txt stat
"

# Targets a third above the 240, 120 and 80 MHz clocks. The lane and clock inputs need pins
# because the delay cell and gearbox are packed into the I/O cell. Other ports float.
cat > "$out/link_rx_timing.lpf" <<'LPF'
LOCATE COMP "pad_i" SITE "C4";
IOBUF PORT "pad_i" IO_TYPE=LVDS;
LOCATE COMP "clk_edge_in" SITE "G3";
LOCATE COMP "clk_proc" SITE "H4";
FREQUENCY PORT "clk_edge_in" 320 MHZ;
FREQUENCY NET "u_link.sclk" 160 MHZ;
FREQUENCY PORT "clk_proc" 107 MHZ;
LPF

# One nextpnr per seed, side by side
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed "$seed" \
    --json "$out/link_rx_timing.json" --lpf "$out/link_rx_timing.lpf" --lpf-allow-unconstrained \
    --placer static --report "$out/report-$seed.json" > "$out/pnr-$seed.log" 2>&1 &
done
wait

status=0
for seed in $seeds; do
  echo "seed $seed"
  grep -E "Max frequency for clock" "$out/pnr-$seed.log" | tail -2 > "$out/fmax-$seed.txt" || true
  cat "$out/fmax-$seed.txt"
  [ "$(grep -c PASS "$out/fmax-$seed.txt")" -eq 2 ] || status=1
  grep -q "Program finished normally" "$out/pnr-$seed.log" || status=1
done
exit $status
