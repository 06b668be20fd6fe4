# ==========================================================================
# checks_flat.mk    Flat timing of the top with its lanes
# ==========================================================================

include tools/flat_timing.mk

PYTHON             ?= python3
FLAT_TIMING_DIR     = $(BUILD)/checks/flat_timing
FLAT_LANE_RUN      ?= $(BUILD)/signoff/gpe_lane

# A whole sign-off run of the top is taken before its timing group's run
FLAT_TOP_RUN       ?= $(patsubst %/layout/final.v,%,$(firstword $(wildcard \
                        $(BUILD)/signoff/vinca_gpe/layout/final.v \
                        $(BUILD)/signoff/vinca_gpe.timing/layout/final.v)) \
                        $(BUILD)/signoff/vinca_gpe)

FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= SS TT FF
FLAT_SDC_DIR       ?= constraints
FLAT_EXTRA_SDC     ?= constraints/vinca_gpe.flat.sdc
FLAT_LIB_DIR       ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@$(PYTHON) checks/flat_timing.py \
	    --top-run $(firstword $(FLAT_TOP_RUN)) --lane-run $(FLAT_LANE_RUN) \
	    --sdc-dir $(FLAT_SDC_DIR) --extra-sdc $(FLAT_EXTRA_SDC) \
	    --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --lib-dir $(FLAT_LIB_DIR) \
	    --run "$(FLAT_TIMING_RUN)" --jobs $(THREADS) --out $(FLAT_TIMING_DIR) \
	    2>&1 | tee $(FLAT_TIMING_DIR)/report.txt; exit $${PIPESTATUS[0]}
