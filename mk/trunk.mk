# ==========================================================================
# trunk.mk    Trunk report of the top and its fault check
# ==========================================================================

# The level target calls this file again with LEVEL set, which takes the
# clock stage's settings and rules. The report is kept out of clock.mk,
# whose text is an input of the clock stage's stamp.

BUILD      ?= build
TRUNK_MAKE  = $(MAKE) --no-print-directory -f mk/trunk.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

.PHONY: trunk-report trunk-fault

trunk-report trunk-fault:
	@$(TRUNK_MAKE) LEVEL=vinca_gpe $@

else

include mk/clock.mk

.PHONY: trunk-report trunk-fault

# --------------------------------------------------------------------------
# Trunk report
# --------------------------------------------------------------------------

# The report reads the top's clock stage database and the routed lane by
# default. The routed top is named, for example
#   make trunk-report TRUNK_TOP_DB=build/vinca_gpe/final/vinca_gpe.odb
# Each database is timed on the flow's SPEF of the corner where one lies
# beside it (DESIGN.slow.spef, DESIGN.fast.spef), and every level and
# corner in a session of its own.
TRUNK_TOP_DB    ?= $(OUT)/cts/$(DESIGN).odb
TRUNK_LANE_DB   ?= $(LANE_CLOCK)/gpe_lane.odb
TRUNK_LANE_VIEW ?= $(LANE_CLOCK)/gpe_lane
TRUNK_LATENCY   ?= $(LANE_CLOCK)/clock_latency.tsv
TRUNK_DIR       ?= $(OUT)/cts/trunk
TRUNK_RUN       ?=
TRUNK_COMMIT    ?= $(shell git describe --always --dirty 2>/dev/null)
LANE_SDC         = constraints/gpe_lane.func.sdc

trunk_spef = $(wildcard $(basename $(1)).$(2).spef)

# Only the clock stage's own database is rebuilt on demand.
TRUNK_NEEDS = $(if $(filter $(OUT)/cts/$(DESIGN).odb,$(TRUNK_TOP_DB)),$(OUT)/cts/stamp)

# $(call trunk_session,DB,LIBS,SDC,CORNER,NAME)
trunk_session = TRUNK_DB=$(1) TRUNK_LIBS="$(2)" TRUNK_SDC=$(3) TRUNK_CORNER=$(4) \
                TRUNK_SPEF="$(call trunk_spef,$(1),$(4))" TRUNK_OUT=$(TRUNK_DIR)/$(5).tsv \
                RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR) checks/trunk_report.tcl \
                > $(TRUNK_DIR)/$(5).log 2>&1 || { tail -n 20 $(TRUNK_DIR)/$(5).log; exit 1; }

TOP_LIBS_SLOW = $(LIB_FILES_SLOW) $(SRAM_LIBS) $(TRUNK_LANE_VIEW)_slow.lib
TOP_LIBS_FAST = $(LIB_FILES_FAST) $(SRAM_LIBS) $(TRUNK_LANE_VIEW)_fast.lib

# The lane is timed as its routed views and latency table are made, with
# no port driver, so that its latency counts from the pin the top drives.
# The lane's free-port window, as its repair stage sees it
FREE_WINDOW = $(shell sed -n 's/^export FREE_TREE_\(EARLY\|LATE\) *= *//p' flow/gpe_lane.mk)

trunk-report: $(TRUNK_NEEDS) $(LANE_CLOCK_STAMP)
	@mkdir -p $(TRUNK_DIR)
	@rm -f $(addprefix $(TRUNK_DIR)/,lane_view.sdc trunk_report.txt trunk_report.tsv \
	    $(foreach corner,slow fast,lane_$(corner).* top_$(corner).*))
	@grep -v set_driving_cell $(LANE_SDC) > $(TRUNK_DIR)/lane_view.sdc
	@$(call trunk_session,$(TRUNK_LANE_DB),$(LIB_FILES_SLOW),$(TRUNK_DIR)/lane_view.sdc,slow,lane_slow)
	@$(call trunk_session,$(TRUNK_LANE_DB),$(LIB_FILES_FAST),$(TRUNK_DIR)/lane_view.sdc,fast,lane_fast)
	@$(call trunk_session,$(TRUNK_TOP_DB),$(TOP_LIBS_SLOW),$(SDC_FILE),slow,top_slow)
	@$(call trunk_session,$(TRUNK_TOP_DB),$(TOP_LIBS_FAST),$(SDC_FILE),fast,top_fast)
	@$(PYTHON) checks/trunk_report.py \
	    --corner SS $(TRUNK_DIR)/top_slow.tsv $(TRUNK_DIR)/lane_slow.tsv \
	    --corner FF $(TRUNK_DIR)/top_fast.tsv $(TRUNK_DIR)/lane_fast.tsv \
	    --latency-table $(TRUNK_LATENCY) --tsv $(TRUNK_DIR)/trunk_report.tsv \
	    --pair-window $(FREE_WINDOW) \
	    --run "$(TRUNK_RUN)" --commit "$(TRUNK_COMMIT)" > $(TRUNK_DIR)/trunk_report.txt; \
	    status=$$?; cat $(TRUNK_DIR)/trunk_report.txt; exit $$status

# The report's own check: a copy of the routed top with one clock pad
# removed ahead of TRUNK_FAULT_PIN must fail it, and a plain copy must
# pass. Both copies are timed on the source's SPEF.
TRUNK_FAULT_SOURCE ?= $(OUT)/final/$(DESIGN).odb
TRUNK_FAULT_PIN    ?= u_lane6/clk_core_free
TRUNK_FAULT_DIR    ?= $(BUILD)/trunk_fault
TRUNK_FAULT_SPEF    = $(foreach corner,slow fast,$(basename $(TRUNK_FAULT_SOURCE)).$(corner).spef)
TRUNK_SELF          = $(TRUNK_MAKE) LEVEL=$(LEVEL)

trunk-fault:
	@rm -rf $(TRUNK_FAULT_DIR)/control $(TRUNK_FAULT_DIR)/fault
	@mkdir -p $(TRUNK_FAULT_DIR)/control $(TRUNK_FAULT_DIR)/fault
	@cp $(TRUNK_FAULT_SOURCE) $(TRUNK_FAULT_SPEF) $(TRUNK_FAULT_DIR)/control
	@cp $(TRUNK_FAULT_SPEF) $(TRUNK_FAULT_DIR)/fault
	@TRUNK_DB=$(TRUNK_FAULT_SOURCE) FAULT_PIN=$(TRUNK_FAULT_PIN) \
	    FAULT_DB=$(TRUNK_FAULT_DIR)/fault/$(DESIGN).odb $(PNR) checks/trunk_fault.tcl \
	    > $(TRUNK_FAULT_DIR)/fault/log.txt 2>&1 || { tail -n 20 $(TRUNK_FAULT_DIR)/fault/log.txt; exit 1; }
	@grep '^trunk_fault' $(TRUNK_FAULT_DIR)/fault/log.txt
	@$(TRUNK_SELF) trunk-report TRUNK_TOP_DB=$(TRUNK_FAULT_DIR)/control/$(DESIGN).odb \
	    TRUNK_DIR=$(TRUNK_FAULT_DIR)/control/report TRUNK_RUN="control copy" \
	    > $(TRUNK_FAULT_DIR)/control.txt 2>&1 || \
	    { tail -n 30 $(TRUNK_FAULT_DIR)/control.txt; echo "trunk fault: the plain copy failed"; exit 1; }
	@grep '^trunk report:' $(TRUNK_FAULT_DIR)/control.txt
	@if $(TRUNK_SELF) trunk-report TRUNK_TOP_DB=$(TRUNK_FAULT_DIR)/fault/$(DESIGN).odb \
	        TRUNK_DIR=$(TRUNK_FAULT_DIR)/fault/report TRUNK_RUN="pad removed ahead of $(TRUNK_FAULT_PIN)" \
	        > $(TRUNK_FAULT_DIR)/fault.txt 2>&1; then \
	    echo "trunk fault: the report passed a pad removed ahead of $(TRUNK_FAULT_PIN)"; exit 1; \
	fi
	@grep -E 'MISSED|^trunk report:' $(TRUNK_FAULT_DIR)/fault.txt
	@grep -q 'Free minus gated, $(firstword $(subst /, ,$(TRUNK_FAULT_PIN))) .*MISSED' \
	    $(TRUNK_FAULT_DIR)/fault.txt || \
	    { echo "trunk fault: the report failed, but not on $(TRUNK_FAULT_PIN)'s lane"; exit 1; }
	@echo "trunk fault: the report failed on the pad removed ahead of $(TRUNK_FAULT_PIN)"

endif
