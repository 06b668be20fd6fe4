# ==========================================================================
# clock_pairing.mk    Free and gated clock pairing of the routed lanes
# ==========================================================================

# Reads the flow's final folders by default. A sign-off run is named, for
# example
#   make clock-pairing PAIR_TOP_RUN=build/signoff/vinca_gpe
PYTHON         ?= python3
PAIR_TOP_RUN   ?= $(BUILD)/vinca_gpe/final
PAIR_LANE_RUN  ?= $(BUILD)/gpe_lane/final
PAIR_DIR       ?= $(BUILD)/checks/clock_pairing
PAIR_BOUND     ?= 8
PAIR_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: clock-pairing

clock-pairing:
	@mkdir -p $(PAIR_DIR)
	@$(PYTHON) checks/clock_pairing.py --top $(PAIR_TOP_RUN) --lane $(PAIR_LANE_RUN) \
	    --bound $(PAIR_BOUND) --lib-dir $(PAIR_LIB_DIR) --run "$(FLAT_TIMING_RUN)" \
	    --out $(PAIR_DIR) 2>&1 | tee $(PAIR_DIR)/report.txt; exit $${PIPESTATUS[0]}
