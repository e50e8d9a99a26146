#!/bin/sh
# The copy check must fail on a netlist built without keep_hierarchy and keep, and on one whose
# voted RAM is plain or reads one copy.
set -e
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"
export TMPDIR=/tmp

sed -e 's/(\* keep_hierarchy \*)//' -e 's/(\* keep \*)//' rtl/common/tmr_reg.sv > "$out/tmr_reg_plain.sv"
cat > "$out/tmr_probe.sv" <<'SV'
module tmr_probe (input logic clk, input logic [2:0] rst, input logic en, input logic [7:0] d, output logic [7:0] q);
  tmr_reg #(.WIDTH(8)) u_reg (.clk, .rst, .en, .d, .q, .mismatch());
endmodule
SV
yosys -q -p "read_slang --best-effort-hierarchy $out/tmr_reg_plain.sv $out/tmr_probe.sv --top tmr_probe
             synth_ecp5 -top tmr_probe -json $out/plain.json"
flow/synth.sh tmr_probe "$out/kept" "$out/tmr_probe.sv"

python3 flow/check_tmr.py "$out/kept/tmr_probe.json" --expect 1
if python3 flow/check_tmr.py "$out/plain.json" --expect 1; then
  echo "FAIL: copy check passed a netlist without the attributes"
  exit 1
fi
echo "copy check rejects a netlist without the attributes"

# VOTED RAM
cat > "$out/ram_probe.sv" <<'SV'
module ram_probe (input logic clk, input logic we, input logic [3:0] waddr, input logic [9:0] wdata,
                  input logic [3:0] raddr, output logic [9:0] rdata);
  ram_lut_tmr #(.WIDTH(10), .DEPTH(16)) u_mem (.clk, .we, .waddr, .wdata, .raddr, .rdata);
endmodule
SV
flow/list_ram_tmr.sh ram_probe "$out/ram_probe.sv" > "$out/ram_probe.txt"
flow/synth.sh ram_probe "$out/ram_kept" "$out/ram_probe.sv"
python3 flow/check_tmr.py "$out/ram_kept/ram_probe.json" --expect 0 --rams "$out/ram_probe.txt"

sed 's/ram_lut_tmr #/ram_lut #/' "$out/ram_probe.sv" > "$out/ram_plain.sv"
sed 's/^  assign rdata = (copy_rdata\[0\] & copy_rdata\[1\]) | .*;$/  assign rdata = copy_rdata[1];/' \
  rtl/common/ram_lut.sv > "$out/ram_lut_one_copy.sv"
if cmp -s rtl/common/ram_lut.sv "$out/ram_lut_one_copy.sv"; then
  echo "FAIL: the single-copy read was not planted"
  exit 1
fi
yosys -q -p "read_slang rtl/common/ram_lut.sv $out/ram_plain.sv --top ram_probe
             synth_ecp5 -top ram_probe -json $out/ram_plain.json"
yosys -q -p "read_slang $out/ram_lut_one_copy.sv $out/ram_probe.sv --top ram_probe
             synth_ecp5 -top ram_probe -json $out/ram_one_copy.json"
for netlist in ram_plain ram_one_copy; do
  if python3 flow/check_tmr.py "$out/$netlist.json" --expect 0 --rams "$out/ram_probe.txt"; then
    echo "FAIL: copy check passed $netlist.json"
    exit 1
  fi
done
echo "copy check rejects a plain RAM and a vote from one copy"
