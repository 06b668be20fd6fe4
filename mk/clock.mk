# ==========================================================================
# clock.mk    Clock tree stages of both levels
# ==========================================================================

# The level targets call this file again with LEVEL set, as the flow does,
# so that each level reads its own settings.

BUILD      ?= build
CLOCK_MAKE  = $(MAKE) --no-print-directory -f mk/clock.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

# --------------------------------------------------------------------------
# Level targets
# --------------------------------------------------------------------------

.PHONY: cts-lane cts-top

cts-lane: sources
	@$(CLOCK_MAKE) LEVEL=gpe_lane cts

cts-top: sources
	@$(CLOCK_MAKE) LEVEL=vinca_gpe cts

else

# --------------------------------------------------------------------------
# Settings of the level
# --------------------------------------------------------------------------

ifndef PNR_TOOL
include tools/tools.mk
endif
include flow/platform.mk
include flow/$(LEVEL).mk

OUT                 = $(BUILD)/$(LEVEL)
export FLOW_DIR     = flow
export PNR_HOOK_DIR = tools/hooks
PNR                 = $(PNR_RUN) -threads $(PNR_THREADS)
PYTHON              = python3
STAMP               = $(PYTHON) flow/stamp.py
LEVEL_FILES         = $(filter-out flow/platform.mk,$(filter flow/%.mk,$(MAKEFILE_LIST)))
SETTINGS            = mk/clock.mk flow/platform.mk $(LEVEL_FILES) tools/tools.mk
LOAD_TCL            = flow/load.tcl flow/save.tcl $(wildcard tools/hooks/*.tcl)
FLOW_MAKE           = $(MAKE) --no-print-directory -f mk/flow.mk BUILD=$(BUILD) LEVEL=$(LEVEL)

# --------------------------------------------------------------------------
# Clock tree settings
# --------------------------------------------------------------------------

clock_cells                 = $(foreach size,$(1),BUFx$(size)_ASAP7_75t_$(PRIMARY_TAG))

export CLOCK_LAYER          = M5
export CLOCK_ROOT_BUFFER    = $(call clock_cells,16f)
export CLOCK_TREE_BUFFERS  ?= $(call clock_cells,16f 12 8 4)
export CLOCK_TRUNK_BUFFER   = $(call clock_cells,12)
export CLOCK_MACRO_BUFFER  ?= $(call clock_cells,16f)
export CLOCK_PAD_BUFFER     = $(call clock_cells,2)
export CLOCK_SINK_CLUSTER   = 30
export CLOCK_SINK_DIAMETER  = 50
export CLOCK_TRUNK_STEP     = 80
export CLOCK_PAD_STEP       = 20
export CLOCK_PAIR_STEP      = 14
export CLOCK_PAIR_TOLERANCE = 1

# Pairing trims by resizing buffers. The kit's HB delay cells are on the
# don't-use list, and the trunk's walks pass only buffers and inverters.
export CLOCK_TRIM_CELLS     = $(call clock_cells,2 3 4 4f 5 6f 8 10 12 12f 16f)

# The routed top reads a lane's free registers about 3 ps earlier against
# its gated ones than this stage's estimate, and 5 to 7 ps earlier at FF
# than at SS. Aiming them 6 ps late centres both corners on zero.
export CLOCK_FREE_BIAS     ?= 6

# --------------------------------------------------------------------------
# Stage rule
# --------------------------------------------------------------------------

# $(call clock_stage,INPUT FILES,COMMAND): runs COMMAND unless the stamp of
# the cts folder holds the hash of its inputs, settings and results.
define clock_stage
	@mkdir -p $(OUT)/cts
	@if $(STAMP) check $(OUT)/cts/stamp --files $(1) $(SETTINGS) --text $(LEVEL) \
	        --outputs $$(ls $(OUT)/cts/$(DESIGN).* 2>/dev/null); then \
	    echo "$(DESIGN) cts: up to date"; \
	else \
	    echo "$(DESIGN) cts: running"; \
	    rm -f $(OUT)/cts/stamp; \
	    start=$$(date +%s); \
	    if ! ( $(2) ) > $(OUT)/cts/log.txt 2>&1; then \
	        tail -n 25 $(OUT)/cts/log.txt; \
	        echo "$(DESIGN) cts: failed, see $(OUT)/cts/log.txt"; \
	        exit 1; \
	    fi; \
	    echo "$(DESIGN) cts: done in $$(( $$(date +%s) - start )) s"; \
	    $(STAMP) write $(OUT)/cts/stamp --files $(1) $(SETTINGS) --text $(LEVEL) \
	        --outputs $$(ls $(OUT)/cts/$(DESIGN).* 2>/dev/null); \
	fi
endef

.PHONY: cts placed lane-clock FORCE

cts: $(OUT)/cts/stamp

placed:
	@$(FLOW_MAKE) place
$(OUT)/place/stamp: placed

CLOCK_INPUTS = $(OUT)/place/stamp flow/clock_procs.tcl flow/clock_report.tcl $(LOAD_TCL)

# Setup and hold behind the tree, one corner a session
clock_report = STAGE_IN=$(OUT)/cts/$(DESIGN).odb STAGE_OUT=$(OUT)/cts/$(DESIGN) \
               REPORT_CORNER=$(1) $(2) $(PNR) flow/clock_report.tcl

# --------------------------------------------------------------------------
# Lane trees and their views
# --------------------------------------------------------------------------

ifeq ($(FLOORPLAN_KIND),lane)

# The views are timed without the port driver, as the placed views are.
clock_view = STAGE_IN=$(OUT)/cts/$(DESIGN).odb STAGE_OUT=$(OUT)/cts/$(DESIGN) \
             STAGE_SDC=$(OUT)/cts/view.sdc VIEW_CORNER=$(1) $(2) $(PNR) flow/clock_view.tcl

$(OUT)/cts/stamp: $(OUT)/place/stamp FORCE
	$(call clock_stage,$(CLOCK_INPUTS) flow/clock_lane.tcl flow/clock_view.tcl $(SDC_FILE), \
	    STAGE_IN=$(OUT)/place/$(DESIGN).odb STAGE_OUT=$(OUT)/cts/$(DESIGN) \
	    $(PNR) flow/clock_lane.tcl && \
	    grep -v set_driving_cell $(SDC_FILE) > $(OUT)/cts/view.sdc && \
	    $(call clock_view,slow) && \
	    $(call clock_view,fast,LIB_FILES="$(LIB_FILES_FAST)") && \
	    $(call clock_report,slow) && \
	    $(call clock_report,fast,LIB_FILES="$(LIB_FILES_FAST)"))

endif

# --------------------------------------------------------------------------
# Top trunk and trees
# --------------------------------------------------------------------------

ifeq ($(FLOORPLAN_KIND),top)

# The top is timed and balanced against the routed lane, whose registers
# arrive about 20 ps earlier than the clock stage's estimate of them.
LANE_CLOCK       = $(BUILD)/gpe_lane/final
LANE_CLOCK_STAMP = $(BUILD)/gpe_lane/routed_views/stamp
SRAM_LIBS        = $(filter-out $(LANE_LIB),$(MACRO_LIBS))

lane-clock:
	@$(if $(LEVEL_ONLY),env $(addprefix -u ,$(LEVEL_ONLY))) $(FLOW_MAKE) LEVEL=gpe_lane views
$(LANE_CLOCK_STAMP): lane-clock

TOP_CLOCK = MACRO_LIBS="$(SRAM_LIBS) $(LANE_CLOCK)/gpe_lane_slow.lib" \
            LANE_LATENCY=$(LANE_CLOCK)/clock_latency.tsv

# Where SCAN_ORDER_STEP is set, the chains are then ordered again by the
# tree's clock arrivals.
ifneq ($(SCAN_ORDER_STEP),)
SCAN_ORDER = STAGE_IN=$(OUT)/cts/$(DESIGN).odb STAGE_OUT=$(OUT)/cts/$(DESIGN) \
             CLOCK_TREE_BUILT=1 $(TOP_CLOCK) $(PNR) flow/scan_order.tcl &&
SCAN_ORDER_INPUTS = flow/scan_order.tcl
endif

$(OUT)/cts/stamp: $(OUT)/place/stamp $(LANE_CLOCK_STAMP) FORCE
	$(call clock_stage,$(CLOCK_INPUTS) flow/clock_top.tcl $(SCAN_ORDER_INPUTS) $(LANE_CLOCK_STAMP), \
	    STAGE_IN=$(OUT)/place/$(DESIGN).odb STAGE_OUT=$(OUT)/cts/$(DESIGN) \
	    $(TOP_CLOCK) $(PNR) flow/clock_top.tcl && \
	    $(SCAN_ORDER) \
	    $(call clock_report,slow,MACRO_LIBS="$(SRAM_LIBS) $(LANE_CLOCK)/gpe_lane_slow.lib") && \
	    $(call clock_report,fast,LIB_FILES="$(LIB_FILES_FAST)" \
	        MACRO_LIBS="$(SRAM_LIBS) $(LANE_CLOCK)/gpe_lane_fast.lib"))

endif

endif
