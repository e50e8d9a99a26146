# Build, test and implementation targets. `make ci` is the test command.
SHELL  := /bin/bash
BUILD  ?= build
PYTHON ?= python3
TOP    := dtt_top
export TMPDIR := /tmp

RTL     = $(shell flow/rtl_files.sh)
SIMLIB  = $(wildcard sim/ecp5/*.v)
DEVICE  = --85k --package CABGA381 --speed 8
SEED   ?= 1
LONG_CROSSINGS ?= 20000

.PHONY: ci lint constants probe-cases suites unit core tb model-test cases synth synth-flat check-tmr \
        check-tmr-negative check-pins pack mutants model pnr pnr-seeds check-pnr-negative ooc faults coverage four-state figures long \
        smoke full golden flash clean

# Every step after the two quick checks runs side by side, and the copy check and
# the packing start as soon as the synthesis is done.
ci: constants probe-cases check-pins
	$(MAKE) -j7 --output-sync=target lint suites synth check-tmr check-tmr-negative check-pnr-negative pack mutants

# STATIC CHECKS
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --timing --top-module $(TOP) $(SIMLIB) $(RTL)

constants:
	mkdir -p $(BUILD)/constants
	$(PYTHON) model/gen_constants.py --out $(BUILD)/constants
	diff -r -x '*.pyc' $(BUILD)/constants rtl/gen

probe-cases:
	rm -rf $(BUILD)/probe_cases
	$(PYTHON) tb/top/probe_cases.py --out $(BUILD)/probe_cases
	for case in $(BUILD)/probe_cases/*/; do \
	  name=$$(basename $$case); \
	  cmp $$case/stim.txt tests/cases/$$name/stim.txt && cmp $$case/expect.txt tests/cases/$$name/expect.txt || exit 1; \
	done
	test $$(ls -d $(BUILD)/probe_cases/*/ | wc -l) -eq 9

# TEST SUITES, each held to its expected result in tests/suites.txt
suites:
	$(PYTHON) flow/run_suites.py --jobs 8 --logs $(BUILD)/suites

unit core tb model-test:
	$(PYTHON) flow/run_suites.py --jobs 6 --logs $(BUILD)/suites $(subst model-test,model,$(subst tb,top,$@))

# MODEL

cases:
	$(PYTHON) model/make_cases.py

figures:
	$(PYTHON) model/figures.py --out runs/model

model:
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	formal/murphi/run.sh $(BUILD)/murphi

# SYNTHESIS AND PACKING
$(BUILD)/synth/$(TOP).json: $(RTL)
	$(PYTHON) flow/synth_units.py $(BUILD)/synth
	$(PYTHON) flow/resources.py $(BUILD)/synth | tee $(BUILD)/synth/resources.rst

synth-flat:
	flow/synth.sh $(TOP) $(BUILD)/synth_flat

synth: $(BUILD)/synth/$(TOP).json

# Netlist simulation of the top-level cases, outside CI
smoke: $(BUILD)/synth/$(TOP).json
	BUILD_DIR=$(abspath $(BUILD))/smoke NETLIST=$(abspath $<) tb/smoke/run.sh

check-tmr: $(BUILD)/synth/$(TOP).json
	flow/list_ram_tmr.sh $(TOP) > $(BUILD)/synth/ram_tmr.txt
	$(PYTHON) flow/check_tmr.py $< --expect $$(flow/count_tmr.sh $(TOP)) --rams $(BUILD)/synth/ram_tmr.txt

check-tmr-negative:
	flow/check_tmr_negative.sh $(BUILD)/tmr_negative

check-pins:
	$(PYTHON) flow/check_pins.py constraints/dtt.lpf rtl/top/dtt_top.sv
	flow/check_pins_negative.sh $(BUILD)/pins_negative

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/dtt.lpf --pack-only \
	  --log $(BUILD)/synth/pack.log
	grep -A40 "Device utilisation" $(BUILD)/synth/pack.log | head -40

# PLANTED FAULTS, each must be caught by a check
mutants:
	$(PYTHON) flow/mutate.py run --build $(abspath $(BUILD))/mutants

# IMPLEMENTATION, OUTSIDE CI
# The release needs the committed seed and at least one of the other three to meet every clock and hold.
# PNR_NETLIST and PNR_DIR take another image through the same gate, such as the golden one.
OTHER_SEEDS ?= 2 3 4
PNR_JOBS    ?= 4
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).json
PNR_DIR     ?= $(BUILD)/pnr

pnr: $(PNR_NETLIST)
	flow/pnr.sh $< $(PNR_DIR)/seed$(SEED) $(SEED) $(PNR_FLAGS)

# A failed run does not stop the others. The summary after them is the gate.
pnr-seeds: $(PNR_NETLIST) check-pnr-negative
	mkdir -p $(PNR_DIR)
	-printf '%s\n' $(SEED) $(OTHER_SEEDS) | xargs -P $(PNR_JOBS) -I{} flow/pnr.sh $< $(PNR_DIR)/seed{} {} $(PNR_FLAGS)
	set -o pipefail; $(PYTHON) flow/pnr_summary.py --committed $(PNR_DIR)/seed$(SEED) \
	  $(foreach seed,$(OTHER_SEEDS),$(PNR_DIR)/seed$(seed)) | tee $(PNR_DIR)/seeds.md

# The gate on probe runs and altered copies of them, a few seconds, also in CI
check-pnr-negative:
	flow/check_pnr_negative.sh $(BUILD)/pnr_negative

long:
	$(PYTHON) flow/long_run.py --build $(abspath $(BUILD)) --crossings $(LONG_CROSSINGS)

faults:
	BUILD_DIR=$(abspath $(BUILD))/fault tb/fault/run.sh

coverage:
	$(PYTHON) flow/line_coverage.py

four-state:
	tb/icarus/run.sh

ooc: $(BUILD)/synth/$(TOP).json
	flow/ooc.sh $(BUILD)/synth $(BUILD)/ooc

# GOLDEN IMAGE AND FLASH, OUTSIDE CI
golden:
	flow/golden.sh $(BUILD)/golden
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-UNUSEDPARAM --timing --top-module dtt_golden $(SIMLIB) $(RTL)
	$(PYTHON) flow/check_pins.py constraints/dtt.lpf rtl/golden/dtt_golden.sv
	flow/check_flash_negative.sh $(BUILD)/golden

# The operational bitstream comes from make pnr, which cannot finish until the design fits.
flash:
	@test -f $(BUILD)/pnr/seed$(SEED)/dtt.config || \
	  { echo "flash: $(BUILD)/pnr/seed$(SEED)/dtt.config is missing, no operational image to place (make pnr)"; exit 1; }
	$(MAKE) golden
	mkdir -p $(BUILD)/flash
	ecppack --bootaddr 0x000000 --usercode $$((0x44545401)) $(BUILD)/pnr/seed$(SEED)/dtt.config $(BUILD)/flash/operational.bit
	flow/flash.sh $(BUILD)/flash/operational.bit $(BUILD)/golden/dtt_golden.bit $(BUILD)/flash/flash.bin
	$(PYTHON) flow/check_flash.py $(BUILD)/flash/flash.bin --operational $(BUILD)/flash/operational.bit \
	  --golden $(BUILD)/golden/dtt_golden.bit --work $(BUILD)/flash/check

full: ci model figures faults coverage four-state long golden pnr-seeds ooc smoke

clean:
	rm -rf $(BUILD)/*
