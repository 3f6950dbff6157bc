# avocado-djt: LFE5U-85F-8BG381 displaced-jet tagger
# CI runs `make ci`; full-size place and route is `make pnr`, outside CI.

SHELL      := /bin/bash
BUILD      ?= build
TOP        ?= avocado_top
DEVICE     := --85k --package CABGA381 --speed 8
RTL_FILES  := $(sort $(wildcard rtl/*.v))
SIM_FILES  := $(sort $(wildcard sim/ecp5/*.v))
LPF        := constraints/avocado.lpf
PYTHON     ?= python3
SEEDS      ?= 1 2 3 4
SEED       ?= 4
# Routing of the card took up to 12,352 s of router time on a routed seed
PNR_TIMEOUT ?= 18000
# FLOORPLAN=1 places with the regions of flow/floorplan.py
FLOORPLAN  ?=
PNR_REGIONS := $(if $(FLOORPLAN),flow/floorplan.py)
CASE       ?= smoke
export TMPDIR ?= /tmp

# Verilator defines for every testbench build
TB_DEFINES ?= +define+HAS_RELOAD
export TB_DEFINES

.PHONY: ci lint model unit sim xcheck mutants cases synth synth-check pack pack-check pincheck pnr pnr-check bitstream release clean

# Synthesis, the longest stage, runs beside the simulations: make -j4 ci
ci: lint model pincheck pinplan-check unit sim cardtests xcheck mutants synth-check pack-check fallback-lint fallback-synth fallback-pack \
    coverage-smoke netlist-cells equiv smoke-primitives resources

# Lint
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY --timescale 1ns/1ps -Irtl --top-module $(TOP) --timing $(SIM_FILES) $(RTL_FILES) \
	    2>&1 | tee $(BUILD)/lint.log
	@! grep -q '%Error' $(BUILD)/lint.log

# Model, lane map and lock sweep
model:
	PYTHONPATH=model $(PYTHON) -m djtmodel.selftest
	$(PYTHON) tools/lanemap.py --check
	$(PYTHON) tools/lock_sweep.py
	PYTHONPATH=model $(PYTHON) -m pytest -q tests

pincheck:
	$(PYTHON) tools/pincheck.py $(LPF)

# Unit testbenches
unit:
	bash tb/unit/run_all.sh $(BUILD)/unit
	bash tb/unit/run_feature_mux.sh $(BUILD)/unit
	bash tb/unit/run_row_extract.sh $(BUILD)/unit
	bash tb/unit/run_reset_tree.sh $(BUILD)/unit

# Top-level simulation against the model
# The vectors are played from their folder as given, which is relative with
# the default BUILD, the way the full-length runs play theirs
sim:
	rm -rf $(BUILD)/sim/vectors/$(CASE)
	PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model $(PYTHON) -m djtmodel.vectors --case tests/cases/$(CASE).json \
	    --out $(BUILD)/sim/vectors/$(CASE)
	bash tb/run_top.sh $(BUILD)/sim/vectors/$(CASE) $(BUILD)/sim

# Card testbench on every case outside CI
CASES ?= smoke errors overflow swap eight
cases:
	for case in $(CASES); do bash tb/run_top.sh $$case $(BUILD)/cases/$$case || exit 1; done
	bash tb/run_top.sh full $(BUILD)/cases/reset +reset_test +reset_cycle=6000

# Four-state run of the smoke case in Icarus
xcheck:
	bash tb/xcheck/run.sh $(BUILD)/xcheck smoke

# Planted faults: every row of tests/cases/mutants.tsv must be caught
mutants:
	$(PYTHON) tools/mutants.py run --build $(BUILD)/mutants

# Synthesis and packing
$(BUILD)/full/$(TOP).json: $(RTL_FILES) flow/synth.tcl
	@mkdir -p $(BUILD)/full
	tools/cached.sh $(BUILD)/full/synth.stamp $(RTL_FILES) flow/synth.tcl -- \
	    env TOP=$(TOP) RTL_FILES="$(RTL_FILES)" OUT_JSON=$@ OUT_STAT=$(BUILD)/full/synth_stat.txt \
	    yosys -q -l $(BUILD)/full/synth.log -c flow/synth.tcl
	@test -s $@

synth: $(BUILD)/full/$(TOP).json
	@tail -25 $(BUILD)/full/synth_stat.txt

# CI netlist, hierarchy kept to save time
$(BUILD)/check/$(TOP).json: $(RTL_FILES) flow/synth.tcl
	@mkdir -p $(BUILD)/check
	tools/cached.sh $(BUILD)/check/synth.stamp $(RTL_FILES) flow/synth.tcl -- \
	    env TOP=$(TOP) KEEP_HIERARCHY=1 RTL_FILES="$(RTL_FILES)" OUT_JSON=$@ OUT_STAT=$(BUILD)/check/synth_stat.txt \
	    yosys -q -l $(BUILD)/check/synth.log -c flow/synth.tcl
	@test -s $@

synth-check: $(BUILD)/check/$(TOP).json
	@tail -25 $(BUILD)/check/synth_stat.txt

pack-check: $(BUILD)/check/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/check/pack.log
	@grep -A14 'Device utilisation' $(BUILD)/check/pack.log

pack: $(BUILD)/full/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/full/pack.log
	@grep -A14 'Device utilisation' $(BUILD)/full/pack.log

# Full place and route, seeds side by side
pnr: $(BUILD)/full/$(TOP).json
	@mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	    tools/cached.sh $(BUILD)/pnr/seed$$seed.stamp $< $(LPF) flow/local_constants.py $(PNR_REGIONS) -- \
	        timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --router router1 \
	        --pre-pack flow/local_constants.py $(addprefix --pre-place ,$(PNR_REGIONS)) --seed $$seed --write $(BUILD)/pnr/routed_seed$$seed.json --textcfg $(BUILD)/pnr/seed$$seed.config \
	        --report $(BUILD)/pnr/report_seed$$seed.json --log $(BUILD)/pnr/seed$$seed.log & \
	done; wait
	for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    $(PYTHON) tools/pnr_summary.py $(BUILD)/pnr/report_seed$$seed.json $(BUILD)/pnr/seed$$seed.log || true; \
	    $(PYTHON) tools/crossings.py $(BUILD)/pnr/seed$$seed.log || true; \
	done | tee $(BUILD)/pnr/summary.txt

# Release check: the committed seed and at least one other meet every clock
pnr-check: hold
	$(PYTHON) tools/pnr_summary.py $(BUILD)/pnr/report_seed$(SEED).json $(BUILD)/pnr/seed$(SEED).log
	$(PYTHON) tools/crossings.py $(BUILD)/pnr/seed$(SEED).log
	$(PYTHON) tools/bus_timing.py $(BUILD)/pnr/routed_seed$(SEED).json $(HOLD_DIR)/delays_seed$(SEED).json \
	    --report $(BUILD)/pnr/report_seed$(SEED).json
	met=0; for seed in $(filter-out $(SEED),$(SEEDS)); do \
	    $(PYTHON) tools/pnr_summary.py $(BUILD)/pnr/report_seed$$seed.json $(BUILD)/pnr/seed$$seed.log > /dev/null && met=1; \
	done; test $$met = 1

bitstream:
	ecppack --compress $(BUILD)/pnr/seed$(SEED).config $(BUILD)/pnr/$(TOP).bit

# Every full-size check of a release from a clean checkout, with one summary
release:
	bash tools/release.sh $(BUILD)

# Further targets, one file per function
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/full $(BUILD)/pnr $(BUILD)/sim $(BUILD)/unit
