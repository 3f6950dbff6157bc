# Card testbench on the short cases, one job per case, all sharing one build
# CI runs cardtests; make -j spreads the cases over the free jobs.

CARD_CASES := swap eight lanes clocks bus spy resets eye flash reload update rxmove rxlimit rxbelow \
              upgrade compat swap2 bus2 resets2 rxlower rxraise rxnudge marker darklane
CARD_DIR   := $(BUILD)/cardtests

# The older cases were written for the standard host; the fast host only
# shortens their configuration.
CARD_ARGS_swap   := +bus_style=1
CARD_ARGS_eight  := +bus_style=1

# The reload checks run at power-up on the smoke vectors.
CARD_VECTORS_reload := smoke
CARD_ARGS_reload    := +reload_test

# The update case plays what tools/flash_update.py writes for a made-up
# bitstream of four pages.
UPDATE_FILES     := $(CARD_DIR)/update-files
CARD_ARGS_update := +update_dir=$(abspath $(UPDATE_FILES))

$(UPDATE_FILES)/update.seq: tb/unit/gen_update.py tools/flash_update.py tools/flash_image.py
	$(PYTHON) tb/unit/gen_update.py --out $(UPDATE_FILES)

cardtest-update: $(UPDATE_FILES)/update.seq

.PHONY: cardtests cardtests-build $(addprefix cardtest-,$(CARD_CASES))

cardtests: $(addprefix cardtest-,$(CARD_CASES))

# One build before the cases, so that no case holds a job while it waits
cardtests-build:
	TOP_OBJ=$(CARD_DIR)/obj TOP_BUILD_ONLY=1 bash tb/run_top.sh - $(CARD_DIR)/build

# Frames that pass at 36 cycles are left out of the log, everything else is kept.
$(addprefix cardtest-,$(CARD_CASES)): cardtest-%: cardtests-build
	@mkdir -p $(CARD_DIR)
	TOP_OBJ=$(CARD_DIR)/obj bash tb/run_top.sh $(or $(CARD_VECTORS_$*),$*) $(CARD_DIR)/$* $(CARD_ARGS_$*) \
	    | grep -v '^frame at cycle [0-9]*: latency 36 cycles$$'; test $${PIPESTATUS[0]} -eq 0
