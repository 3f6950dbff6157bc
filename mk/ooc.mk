# Units placed and routed alone, out of context, against a margin over clk120

OOC_UNITS ?= window_summer tower_decode overlap_rank scorer lane_rx link_rx
OOC_SEEDS ?= 1 2
OOC_FREQ  ?= 160
OOC_DIR   := $(BUILD)/ooc

# Sources of each unit, so that edits elsewhere do not resynthesize it
OOC_SOURCES_window_summer := rtl/window_summer.v rtl/summer_lane.v rtl/window_count.v rtl/summer_mult.v
OOC_SOURCES_tower_decode  := rtl/tower_decode.v rtl/row_extract.v rtl/tower_table.v rtl/tower_recip.v rtl/summer_mult.v
OOC_SOURCES_overlap_rank  := rtl/overlap_rank.v
OOC_SOURCES_scorer        := rtl/scorer.v rtl/tree_pipe.v rtl/feature_mux.v rtl/feature_pair.v rtl/leaf_add.v
OOC_SOURCES_lane_rx       := rtl/lane_rx.v
OOC_SOURCES_link_rx       := rtl/link_rx.v rtl/lane_rx.v

.PHONY: ooc ooc-synth

# nextpnr runs on one core, so make -j3 ooc runs three side by side. A run
# that misses the frequency still writes its report, and one that stops
# early leaves none, which the check below fails on.
define ooc_unit
$(OOC_DIR)/$(1)/netlist.json: $$(or $$(OOC_SOURCES_$(1)),$(RTL_FILES)) flow/synth.tcl
	@mkdir -p $(OOC_DIR)/$(1)
	rm -f $$@
	env TOP=$(1) RTL_FILES="$(RTL_FILES)" OUT_JSON=$$@ OUT_STAT=$(OOC_DIR)/$(1)/synth_stat.txt \
	    yosys -q -l $(OOC_DIR)/$(1)/synth.log -c flow/synth.tcl
	@test -s $$@

$(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/$(1)/report_seed$(seed).json): $(OOC_DIR)/$(1)/report_seed%.json: $(OOC_DIR)/$(1)/netlist.json
	rm -f $$@
	nextpnr-ecp5 $(DEVICE) --json $$< --out-of-context --freq $(OOC_FREQ) --placer static --seed $$* \
	    --report $$@ --detailed-timing-report --log $(OOC_DIR)/$(1)/seed$$*.log > /dev/null 2>&1 || true
endef

$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))

ooc-synth: $(foreach unit,$(OOC_UNITS),$(OOC_DIR)/$(unit)/netlist.json)

ooc: $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC_DIR)/$(unit)/report_seed$(seed).json))
	$(PYTHON) tools/ooc_check.py --freq $(OOC_FREQ) --dir $(OOC_DIR) --units "$(OOC_UNITS)" --seeds "$(OOC_SEEDS)" \
	    | tee $(OOC_DIR)/summary.txt; test $${PIPESTATUS[0]} = 0
