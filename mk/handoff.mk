# ==========================================================================
# handoff.mk    Hand-off views of the lane and the top
# ==========================================================================

# The level targets call this file again with LEVEL set, which reads the
# flow's stage rules and the level's settings.

BUILD          ?= build
HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_MAKE    = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD=$(BUILD) \
                  HANDOFF_DIR=$(HANDOFF_DIR)

ifeq ($(LEVEL),)

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------

.PHONY: handoff handoff-views view-check view-check-summary

VIEW_CHECK_TOPS = vinca_gpe
VIEW_CHECK_ROOT = $(HANDOFF_DIR)/view_check

# The folder is written afresh, so that it holds nothing from an earlier
# run, and the manifest is written last. The view check and the trunk
# report run even where the other fails, so that the folder is whole, and
# the target fails if either did.
handoff: final-lane final-top
	rm -rf $(HANDOFF_DIR)
	@$(HANDOFF_MAKE) LEVEL=gpe_lane collect
	@$(HANDOFF_MAKE) LEVEL=vinca_gpe collect
	@status=0; \
	$(MAKE) --no-print-directory -k view-check || status=1; \
	$(MAKE) --no-print-directory trunk-report TRUNK_TOP_DB=$(BUILD)/vinca_gpe/final/vinca_gpe.odb \
	    TRUNK_DIR=$(HANDOFF_DIR)/trunk TRUNK_RUN=handoff || status=1; \
	python3 flow/manifest.py $(HANDOFF_DIR) --out $(HANDOFF_DIR)/MANIFEST.tsv || status=1; \
	exit $$status

handoff-views:
	@$(HANDOFF_MAKE) LEVEL=vinca_gpe views-top

# The summary is written even where a top's check failed, and fails where
# a top left no report.
view-check:
	@status=0; \
	$(MAKE) --no-print-directory -k $(addprefix view-check-,$(VIEW_CHECK_TOPS)) || status=1; \
	$(MAKE) --no-print-directory view-check-summary || status=1; \
	exit $$status

view-check-%:
	@$(HANDOFF_MAKE) LEVEL=$* view-check

view-check-summary:
	@mkdir -p $(VIEW_CHECK_ROOT)
	@python3 checks/view_check.py summary --dir $(VIEW_CHECK_ROOT) --tops $(VIEW_CHECK_TOPS) \
	    > $(VIEW_CHECK_ROOT)/summary.txt; \
	    status=$$?; cat $(VIEW_CHECK_ROOT)/summary.txt; exit $$status

else

include mk/flow.mk

.PHONY: views-top collect view-check

LEVEL_DIR       = $(HANDOFF_DIR)/$(LEVEL)
CORNER_NAMES    = slow typical fast
LIBS_slow       = $(LIB_FILES_SLOW)
LIBS_typical    = $(LIB_FILES_TYPICAL)
LIBS_fast       = $(LIB_FILES_FAST)

# --------------------------------------------------------------------------
# Views of the routed top
# --------------------------------------------------------------------------

# As the lane's routed views are: from the final database on each corner's
# SPEF, one corner a session, with an SDC without the port driver.
TOP_VIEWS       = $(OUT)/handoff_views
TOP_VIEW_RUN    = STAGE_IN=$(OUT)/final/$(DESIGN).odb STAGE_SDC=$(TOP_VIEWS)/view.sdc \
                  CLOCK_TREE_BUILT=1 VIEW_DIR=$(TOP_VIEWS)
TOP_VIEW_FILES  = $(TOP_VIEWS)/$(DESIGN).lef $(TOP_VIEWS)/$(DESIGN)_*.lib

views-top: $(TOP_VIEWS)/stamp

$(TOP_VIEWS)/stamp: $(OUT)/final/stamp FORCE
	$(call stage,handoff_views,$< mk/handoff.mk flow/views.tcl $(SDC_FILE) $(LOAD_TCL), \
	    grep -v set_driving_cell $(SDC_FILE) > $(TOP_VIEWS)/view.sdc && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_SPEF=$(OUT)/final/$(DESIGN).slow.spef \
	        VIEW_LEF=$(TOP_VIEWS)/$(DESIGN).lef MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
	        $(PNR) flow/views.tcl && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=typical VIEW_SPEF=$(OUT)/final/$(DESIGN).typical.spef \
	        LIB_FILES="$(LIB_FILES_TYPICAL)" MACRO_LIBS="$(MACRO_LIBS_TYPICAL)" \
	        $(PNR) flow/views.tcl && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_SPEF=$(OUT)/final/$(DESIGN).fast.spef \
	        LIB_FILES="$(LIB_FILES_FAST)" MACRO_LIBS="$(MACRO_LIBS_FAST)" \
	        $(PNR) flow/views.tcl,$(TOP_VIEW_FILES))

# --------------------------------------------------------------------------
# Files of a level
# --------------------------------------------------------------------------

# The lane's abstract and Liberty are those of its routed views stage,
# which the top is built against.
ifeq ($(FLOORPLAN_KIND),lane)
VIEW_SOURCE = $(OUT)/final
VIEW_STAMP  = $(OUT)/routed_views/stamp
else
VIEW_SOURCE = $(TOP_VIEWS)
VIEW_STAMP  = $(TOP_VIEWS)/stamp
endif

HANDOFF_FILES = $(addprefix $(OUT)/final/$(DESIGN).,odb gds v slow.spef typical.spef fast.spef) \
                $(VIEW_SOURCE)/$(DESIGN).lef \
                $(foreach corner,$(CORNER_NAMES),$(VIEW_SOURCE)/$(DESIGN)_$(corner).lib) \
                constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

collect: $(VIEW_STAMP)
	@mkdir -p $(LEVEL_DIR)
	cp $(HANDOFF_FILES) $(LEVEL_DIR)/

# --------------------------------------------------------------------------
# View check
# --------------------------------------------------------------------------

# Each corner is timed twice with the func budgets: flat, on the routed
# top and lanes with their SPEF, and as a wrapper around the top's view.
# The flat session also lists each clock's reference register, whose
# arrival the wrapper's budgets take. VIEW_TOP names the top's folder
# where that is not the level's own, and its views are then read as they
# stand. A level's own views are brought up to date first.
VIEW_TOP        = $(LEVEL)
VIEW_TOP_DIR    = $(BUILD)/$(VIEW_TOP)
VIEW_TOP_VIEWS  = $(VIEW_TOP_DIR)/handoff_views
CHECK_DIR       = $(HANDOFF_DIR)/view_check/$(VIEW_TOP)

# Slack through the view may read at most 3 ps better than flat timing in
# any port group, since optimism would hide a miss at the chip. It may
# read up to 15 ps worse, the top's hold margin, because the view cannot
# give back the clock reconvergence pessimism that flat timing removes
# between a port's register and its reference register.
VIEW_OPTIMISM   = 3
VIEW_PESSIMISM  = 15

flat_session = PORT_OUT=$(CHECK_DIR)/flat_$(1).tsv PORT_CLOCKS=$(CHECK_DIR)/clocks_$(1).tsv \
    PORT_LIBS="$(LIBS_$(1)) $(SRAM_LIBS)" \
    PORT_NETLISTS="$(BUILD)/gpe_lane/final/gpe_lane.v $(VIEW_TOP_DIR)/final/$(DESIGN).v" PORT_TOP=$(DESIGN) \
    PORT_TOP_SPEF=$(VIEW_TOP_DIR)/final/$(DESIGN).$(1).spef PORT_LANE=gpe_lane \
    PORT_LANE_SPEF=$(BUILD)/gpe_lane/final/gpe_lane.$(1).spef \
    PORT_SDC="$(SDC_FILE) constraints/$(DESIGN).flat.sdc" \
    $(PNR) checks/port_slack.tcl > $(CHECK_DIR)/flat_$(1).log 2>&1

view_session = $(PYTHON) checks/view_check.py wrapper --netlist $(VIEW_TOP_DIR)/final/$(DESIGN).v \
        --top $(DESIGN) --sdc $(SDC_FILE) --clocks $(CHECK_DIR)/clocks_$(1).tsv \
        --out-verilog $(CHECK_DIR)/wrapper.v --out-sdc $(CHECK_DIR)/view_$(1).sdc && \
    PORT_OUT=$(CHECK_DIR)/view_$(1).tsv \
    PORT_LIBS="$(LIBS_$(1)) $(VIEW_TOP_VIEWS)/$(DESIGN)_$(1).lib" \
    PORT_NETLISTS=$(CHECK_DIR)/wrapper.v PORT_TOP=$(DESIGN)_wrapper \
    PORT_SDC=$(CHECK_DIR)/view_$(1).sdc \
    $(PNR) checks/port_slack.tcl > $(CHECK_DIR)/view_$(1).log 2>&1

ifeq ($(VIEW_TOP),$(LEVEL))
view-check: $(TOP_VIEWS)/stamp
endif

view-check:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	@for file in $(VIEW_TOP_DIR)/final/$(DESIGN).v $(VIEW_TOP_VIEWS)/stamp; do \
	    test -f $$file || { echo "view check $(VIEW_TOP): FAIL, missing input: $$file" \
	        | tee $(CHECK_DIR)/report.txt; exit 1; }; \
	done
	@$(foreach corner,$(CORNER_NAMES), \
	    $(call flat_session,$(corner)) || { tail -n 20 $(CHECK_DIR)/flat_$(corner).log; exit 1; }; \
	    $(call view_session,$(corner)) || { tail -n 20 $(CHECK_DIR)/view_$(corner).log; exit 1; };)
	@$(PYTHON) checks/view_check.py compare --dir $(CHECK_DIR) --corners $(CORNER_NAMES) \
	    --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --top $(VIEW_TOP) \
	    --table $(CHECK_DIR)/groups.tsv > $(CHECK_DIR)/report.txt; \
	    status=$$?; cat $(CHECK_DIR)/report.txt; exit $$status

endif
