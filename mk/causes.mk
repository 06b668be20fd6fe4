# ==========================================================================
# causes.mk    Causes of the top's hold buffers, correlation, power
# ==========================================================================

BUILD        ?= build
CAUSES_MAKE   = $(MAKE) --no-print-directory -f mk/causes.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

.PHONY: hold-causes hold-correlation power-groups

hold-causes hold-correlation power-groups:
	@$(CAUSES_MAKE) LEVEL=vinca_gpe $@

else

# The clock stage's settings give the tree's wire layer, as for the trunk
# report.
include mk/clock.mk

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# The ECO top, the released top's clock stage and place stage, and the
# ECO top's sign-off run. None is rebuilt here.
TREE_DB        ?= $(BUILD)/vinca_gpe/cts/vinca_gpe.odb
SCAN_EDITS     ?= $(BUILD)/vinca_gpe/place/scan_edits.tsv
FINAL_OUT      ?= $(BUILD)/vinca_gpe_eco/final
SIGNOFF_RUN    ?= $(BUILD)/signoff/vinca_gpe_eco
LANE_VIEW      ?= $(BUILD)/gpe_lane/final/gpe_lane
CAUSES_DIR     ?= $(BUILD)/checks/hold_causes

SRAM_LIBS      = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
LEFS           = $(TECH_LEF) $(SC_LEFS) $(LANE_VIEW).lef $(KIT_LEF_DIR)/fakeram_256x64.lef \
                 $(KIT_LEF_DIR)/fakeregfile_64x64.lef

# The sign-off's own liberty copies and SPEF, as its run left them
SIGNOFF_LIBS   = $(foreach lib,$(LIB_FILES_FAST),$(if $(findstring _SEQ_,$(lib)),$(SIGNOFF_RUN)/liberty$(lib),$(lib)))
SIGNOFF_SPEF   = $(SIGNOFF_RUN)/parasitics/FF.spef

# $(call session,NAME,SETTINGS): one timing session into CAUSES_DIR
session = $(2) HOLD_OUT=$(CAUSES_DIR)/$(1).tsv $(PNR) checks/hold_causes.tcl \
          > $(CAUSES_DIR)/$(1).log 2>&1 || { tail -n 20 $(CAUSES_DIR)/$(1).log; exit 1; }

# --------------------------------------------------------------------------
# Hold needs behind the tree, by class and cause
# --------------------------------------------------------------------------

# The tree stage is timed at FF as its clock report times it, without a
# hold buffer, and every hold buffer of the final layout is laid to the
# endpoints that it reaches.
TREE_FAST = STAGE_IN=$(TREE_DB) CLOCK_TREE_BUILT=1 HOLD_PARASITICS=estimate HOLD_SDC_AGAIN=1 \
            LIB_FILES="$(LIB_FILES_FAST)" MACRO_LIBS="$(SRAM_LIBS) $(LANE_VIEW)_fast.lib"

.PHONY: hold-causes hold-correlation power-groups

hold-causes:
	@mkdir -p $(CAUSES_DIR)
	@$(call session,tree_func_FF,$(TREE_FAST))
	@$(PYTHON) checks/hold_causes.py --table $(CAUSES_DIR)/tree_func_FF.tsv \
	    --def $(FINAL_OUT)/$(DESIGN).def --lef $(LEFS) --chains $(SCAN_EDITS) \
	    --margin $(HOLD_MARGIN) --out $(CAUSES_DIR)/causes.tsv > $(CAUSES_DIR)/causes.txt; \
	    status=$$?; grep -v '^hold causes: change' $(CAUSES_DIR)/causes.txt; exit $$status

# --------------------------------------------------------------------------
# Flow and sign-off hold slack, one difference at a time
# --------------------------------------------------------------------------

# Steps from the final stage's own session to the sign-off's:
#   flow      three corners in one session, SDC read before the SPEF
#   corner    the fast corner alone
#   rechosen  the SDC read again behind the SPEF, as the sign-off does
#   extracted the sign-off's own SPEF
#   checks    the sign-off's liberty copies and added checks
# The last is compared with the sign-off run's own figures.
FINAL_SPEF   = $(foreach corner,slow typical fast,$(FINAL_OUT)/$(DESIGN).$(corner).spef)
FINAL_BASE   = STAGE_IN=$(FINAL_OUT)/$(DESIGN).odb CLOCK_TREE_BUILT=1
FLOW_STEP    = $(FINAL_BASE) CORNERS="slow typical fast" HOLD_CORNER=fast \
               HOLD_PARASITICS="$(FINAL_SPEF)"
CORNER_STEP  = $(FINAL_BASE) LIB_FILES="$(LIB_FILES_FAST)" MACRO_LIBS="$(MACRO_LIBS_FAST)" \
               HOLD_PARASITICS=$(FINAL_OUT)/$(DESIGN).fast.spef
CHOSEN_STEP  = $(CORNER_STEP) HOLD_SDC_AGAIN=1
EXTRACT_STEP = $(FINAL_BASE) LIB_FILES="$(LIB_FILES_FAST)" MACRO_LIBS="$(MACRO_LIBS_FAST)" \
               HOLD_PARASITICS=$(SIGNOFF_SPEF) HOLD_SDC_AGAIN=1
CHECKS_STEP  = $(FINAL_BASE) LIB_FILES="$(SIGNOFF_LIBS)" MACRO_LIBS="$(MACRO_LIBS_FAST)" \
               HOLD_PARASITICS=$(SIGNOFF_SPEF) HOLD_SDC_AGAIN=1 HOLD_SIGNOFF_CHECKS=1
STEPS        = flow corner rechosen extracted checks
MODES        = func shift

step_settings = $(if $(filter flow,$(1)),$(FLOW_STEP),$(if $(filter corner,$(1)),$(CORNER_STEP),\
                $(if $(filter rechosen,$(1)),$(CHOSEN_STEP),$(if $(filter extracted,$(1)),$(EXTRACT_STEP),\
                $(CHECKS_STEP)))))

STEP_TABLES  = $(foreach mode,$(MODES),$(foreach step,$(STEPS),$(CAUSES_DIR)/$(step)_$(mode).tsv))

$(CAUSES_DIR)/%.tsv: FORCE
	@mkdir -p $(CAUSES_DIR)
	$(eval step := $(firstword $(subst _, ,$*)))
	$(eval mode := $(lastword $(subst _, ,$*)))
	@$(call session,$*,$(call step_settings,$(step)) SDC_FILE=constraints/$(DESIGN).$(mode).sdc)

hold-correlation: $(STEP_TABLES)
	@$(PYTHON) checks/hold_correlation.py --steps $(STEPS) --modes $(MODES) --dir $(CAUSES_DIR) \
	    --signoff $(SIGNOFF_RUN)/timing --def $(FINAL_OUT)/$(DESIGN).def --lef $(LEFS) \
	    --out $(CAUSES_DIR)/correlation.tsv > $(CAUSES_DIR)/correlation.txt; \
	    status=$$?; cat $(CAUSES_DIR)/correlation.txt; exit $$status

# --------------------------------------------------------------------------
# Power by group at the workload
# --------------------------------------------------------------------------

# The final layout on its slow SPEF, with the sign-off bench's activity, as
# the sign-off times power at SS. The lanes' views and the SRAMs' stated
# power carry no activity, so their share is added from the sign-off run.
POWER_DIR ?= $(BUILD)/checks/power_groups

power-groups:
	@mkdir -p $(POWER_DIR)
	@STAGE_IN=$(FINAL_OUT)/$(DESIGN).odb CLOCK_TREE_BUILT=1 LIB_FILES="$(LIB_FILES_SLOW)" \
	    MACRO_LIBS="$(MACRO_LIBS_SLOW)" POWER_SPEF=$(FINAL_OUT)/$(DESIGN).slow.spef \
	    POWER_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl POWER_DIR=$(POWER_DIR) \
	    $(PNR) checks/power_groups.tcl > $(POWER_DIR)/log.txt 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/log.txt; exit 1; }
	@grep '^power groups' $(POWER_DIR)/log.txt
	@column -t -s "$$(printf '\t')" $(POWER_DIR)/power_groups.tsv

FORCE:

endif
