# Synthesized logic in simulation
# CI runs netlist-cells and smoke-primitives; netlist-smoke and shared-logic work on the
# release netlist outside CI.

NETLIST_DIR := $(BUILD)/netlist

.PHONY: netlist-cells netlist-smoke smoke-primitives shared-logic

# Block RAM and multiplier models against the RTL they are mapped from
netlist-cells:
	bash tb/run_cells.sh $(NETLIST_DIR)/cells

netlist-smoke: $(BUILD)/full/$(TOP).json
	bash tb/run_netlist.sh $< $(NETLIST_DIR)/smoke smoke

# Smoke case on the RTL as synthesis reads it, with the SYNTHESIS forms simulated through the
# installed Yosys cell models and our multiplier model. The preprocessor check makes sure that
# the define reaches the RTL, and NO_INCLUDES keeps cells_sim.v from including cells_ff.vh twice.
smoke-primitives:
	@mkdir -p $(NETLIST_DIR)/primitives
	verilator -E -P -DSYNTHESIS -Irtl $(RTL_FILES) > $(NETLIST_DIR)/primitives/preprocessed.v
	@for cell in LUT4 PFUMX L6MUX21 MULT18X18D; do \
	    grep -qw $$cell $(NETLIST_DIR)/primitives/preprocessed.v || { echo "smoke-primitives: no $$cell in the RTL"; exit 1; }; \
	done
	ECP5_CELLS=1 VERILATOR_EXTRA="-DSYNTHESIS -DNO_INCLUDES" SIM_FILES="$(SIM_FILES) sim/ecp5/netlist/MULT18X18D.v sim/ecp5/netlist/TRELLIS_IO.v" \
	    bash tb/run_top.sh smoke $(NETLIST_DIR)/primitives +reload_test | grep -v '^frame at cycle [0-9]*: latency 36 cycles$$'; \
	    test $${PIPESTATUS[0]} -eq 0
	@grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_DIR)/primitives/sim.log

# Flattening lets synthesis share logic between units that are placed far
# apart, so the pairs listed here must share none.
SHARED_PAIRS ?= u_link:u_payload u_link:u_frame u_link:u_tx_frame

shared-logic: $(BUILD)/full/$(TOP).json
	$(PYTHON) tools/shared_logic.py $< --check $(SHARED_PAIRS)
