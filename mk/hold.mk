# Hold check and setup path listing of every seed of the last place and route
HOLD_PNR ?= $(BUILD)/pnr
HOLD_DIR ?= $(BUILD)/hold
SETUP_DIR ?= $(BUILD)/setup
SETUP_PATHS ?= 40
SETUP_CLOCKS ?= clk120:$(SETUP_PATHS) clk50:10
SETUP_EXCLUDE ?=

.PHONY: hold setup-paths

# Delays of one routed seed, shared by both targets, so a seed is loaded once.
# nextpnr only loads the design (--run replaces its flow), so the routing read
# is the one written by make pnr.
define hold_extract
routed=$(HOLD_PNR)/routed_seed$$seed.json; report=$(HOLD_PNR)/report_seed$$seed.json; \
delays=$(HOLD_DIR)/delays_seed$$seed.json; stamp=$(HOLD_DIR)/delays_seed$$seed.stamp; \
if [ ! -s $$routed ] || [ ! -s $$report ]; then \
    echo "$@: seed $$seed has no routed design or report in $(HOLD_PNR)"; failed=1; continue; \
fi; \
[ -s $$delays ] || rm -f $$stamp; \
tools/cached.sh $$stamp $$routed $(LPF) tools/hold_extract.py -- \
    env HOLD_DELAYS=$$delays nextpnr-ecp5 $(DEVICE) --json $$routed --lpf $(LPF) \
    --run tools/hold_extract.py --log $(HOLD_DIR)/extract_seed$$seed.log > /dev/null 2>&1 \
    || { echo "$@: seed $$seed, nextpnr failed, see $(HOLD_DIR)/extract_seed$$seed.log"; failed=1; continue; }
endef

hold:
	@mkdir -p $(HOLD_DIR)
	failed=0; for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    rm -f $(HOLD_DIR)/hold_seed$$seed.json; \
	    $(hold_extract); \
	    $(PYTHON) tools/hold_check.py $$routed $$delays --report $$report \
	        --json $(HOLD_DIR)/hold_seed$$seed.json > $(HOLD_DIR)/hold_seed$$seed.txt || failed=1; \
	    tail -n 1 $(HOLD_DIR)/hold_seed$$seed.txt; \
	done; exit $$failed

# SETUP_EXCLUDE takes --exclude FROM THROUGH TO options, to hide a known
# path family and see the ones behind it.
setup-paths:
	@mkdir -p $(HOLD_DIR) $(SETUP_DIR)
	failed=0; for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    listing=$(SETUP_DIR)/setup_paths_seed$$seed.txt; rm -f $$listing; \
	    $(hold_extract); \
	    for item in $(SETUP_CLOCKS); do \
	        $(PYTHON) tools/hold_check.py $$routed $$delays --report $$report --clock $${item%%:*} \
	            --setup-paths $${item##*:} $(SETUP_EXCLUDE) >> $$listing || failed=1; \
	        echo >> $$listing; \
	    done; \
	    grep -E '^ *(1|nextpnr critical|  worst path here) |FAILED' $$listing; \
	done; exit $$failed

# Pad-to-register delays of the timing line on every seed, from the same extract
PAD_PORTS ?= ttc_l1a ttc_cmd

.PHONY: pad-delays

pad-delays:
	@mkdir -p $(HOLD_DIR)
	failed=0; for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    $(hold_extract); \
	    $(PYTHON) tools/pad_delays.py $$routed $$delays $(addprefix --port ,$(PAD_PORTS)) \
	        > $(HOLD_DIR)/pad_delays_seed$$seed.txt || failed=1; \
	    cat $(HOLD_DIR)/pad_delays_seed$$seed.txt; \
	done; exit $$failed

# Register-bus output spreads against the bus budget on every seed, from the same extract
BUS_SPREAD ?= 12.0

.PHONY: bus-timing

bus-timing:
	@mkdir -p $(HOLD_DIR)
	failed=0; for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    $(hold_extract); \
	    $(PYTHON) tools/bus_timing.py $$routed $$delays --report $$report --spread $(BUS_SPREAD) \
	        > $(HOLD_DIR)/bus_timing_seed$$seed.txt || failed=1; \
	    grep -E '^(read data|release) |^bus_timing:' $(HOLD_DIR)/bus_timing_seed$$seed.txt; \
	done; exit $$failed
