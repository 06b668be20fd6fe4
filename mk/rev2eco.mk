# ==========================================================================
# rev2eco.mk    Release 1.3 sources and the STATUS[2] ECO top
# ==========================================================================

# The release 1.3 function stands as further patches, applied after the
# release 1.1 ones to a copy of its own, so that build/eco/src and all that
# is built from it stay as released. The release 1.3 top is built in
# build/vinca_gpe_rev2_eco from the release 1.2 top's final database.
ECO13_DIR      = build/eco13
ECO13_SRC      = $(ECO13_DIR)/src
ECO13_PATCHES  = $(ECO_PATCHES) eco/50-rtl-error-seen.patch eco/60-bench-error-seen.patch
ECO13_MAKE     = $(MAKE) --no-print-directory -f mk/rev2eco.mk ECO13_LEVEL=vinca_gpe_rev2_eco BUILD=$(BUILD)

ifeq ($(ECO13_LEVEL),)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

ECO13_STAGES = synth connect route final

.PHONY: eco13-src eco13-function eco13-estimate eco13-new-paths eco13-masks eco13-image $(addprefix eco13-,$(ECO13_STAGES))

eco13-src:
	@python3 eco/apply.py --out $(ECO13_SRC) --patches $(ECO13_PATCHES) \
	    --designs design.json=$(ECO13_DIR)/design.json designs/gpe_lane.json=$(ECO13_DIR)/gpe_lane.json

eco13-function: eco13-src
	signoff run signoff/vinca_gpe_rev2_eco.toml --only lock,design,bench -j $(ECO_BENCH_JOBS) \
	    --out $(BUILD)/ci/vinca_gpe_rev2_eco.function

# The ECO starts from the release 1.2 top's final database as make
# rebuilds it.
$(addprefix eco13-,$(ECO13_STAGES)) eco13-estimate eco13-new-paths eco13-masks: eco13-src final-rev2
	@$(ECO13_MAKE) $(@:eco13-%=%)

eco13-image: eco13-final
	@$(ECO13_MAKE) image

else

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

ifndef PNR_TOOL
include tools/tools.mk
endif
include flow/platform.mk
include flow/vinca_gpe_rev2_eco.mk

RELEASED     = $(BUILD)/vinca_gpe_rev2
OUT          = $(BUILD)/vinca_gpe_rev2_eco
export FLOW_DIR     = flow
export PNR_HOOK_DIR = tools/hooks
STAMP        = python3 flow/stamp.py
PYTHON       = python3
PNR          = $(PNR_RUN) -threads $(PNR_THREADS)

ECO13_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SETTINGS     = mk/rev2eco.mk flow/platform.mk flow/vinca_gpe.mk flow/vinca_gpe_rev2.mk \
               flow/vinca_gpe_rev2_eco.mk tools/tools.mk
STAMP_TEXT   = "$(VT_LIST) | $(SDC_FILE) | $(PLATFORM_DIR) | rev2-eco"
LOAD_TCL     = flow/load.tcl flow/save.tcl $(wildcard tools/hooks/*.tcl)
POST_CTS     = CORNERS="slow fast" CLOCK_TREE_BUILT=1

# $(call stage,NAME,INPUT FILES,COMMAND[,RESULTS]) as in the layout
# stages: COMMAND runs unless the stamp holds the hash of the inputs, the
# settings and the results.
results = $(if $(1),$(1),$(OUT)/$(2)/$(DESIGN).*)
define stage
	@mkdir -p $(OUT)/$(1)
	@if $(STAMP) check $(OUT)/$(1)/stamp --files $(2) $(SETTINGS) --text $(STAMP_TEXT) \
	        --outputs $$(ls $(call results,$(4),$(1)) 2>/dev/null); then \
	    echo "rev2-eco $(1): up to date"; \
	else \
	    echo "rev2-eco $(1): running"; \
	    rm -f $(OUT)/$(1)/stamp; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(OUT)/$(1)/log.txt 2>&1; then \
	        tail -n 25 $(OUT)/$(1)/log.txt; \
	        echo "rev2-eco $(1): failed, see $(OUT)/$(1)/log.txt"; \
	        exit 1; \
	    fi; \
	    echo "rev2-eco $(1): done in $$(( $$(date +%s) - start )) s"; \
	    $(STAMP) write $(OUT)/$(1)/stamp --files $(2) $(SETTINGS) --text $(STAMP_TEXT) \
	        --outputs $$(ls $(call results,$(4),$(1)) 2>/dev/null); \
	fi
endef

.PHONY: synth connect route final estimate new-paths image FORCE

synth:   $(OUT)/synth/stamp
connect: $(OUT)/connect/stamp
route:   $(OUT)/route/stamp
final:   $(OUT)/final/stamp

# --------------------------------------------------------------------------
# Synthesis of the release 1.3 sources
# --------------------------------------------------------------------------

# Same script and settings as the release 1.1 synthesis, against the placed
# lane's views. Equivalence proves the ECO against this netlist.
$(OUT)/synth/stamp: FORCE
	$(call stage,synth,$(ECO13_RTL) $(SDC_FILE) $(SYNTH_SCRIPT) $(BUILD)/gpe_lane/views/stamp, \
	    RTL_FILES="$(ECO13_RTL)" SDC_DIR=/opt/signoff SYNTH_DIR=$(OUT)/synth $(SYNTH_RUN))

# --------------------------------------------------------------------------
# Spare connections and their route
# --------------------------------------------------------------------------

$(OUT)/connect/stamp: FORCE
	$(call stage,connect,$(ECO_EDITS) flow/eco_connect.tcl $(RELEASED)/final/stamp, \
	    STAGE_IN=$(RELEASED)/final/$(DESIGN).odb STAGE_OUT=$(OUT)/connect/$(DESIGN) \
	    $(PNR) flow/eco_connect.tcl)

# Every other net is held as it stands, so the route changes the touched
# nets alone, which the wire comparison then confirms.
$(OUT)/route/stamp: $(OUT)/connect/stamp FORCE
	$(call stage,route,$< flow/eco_route.tcl flow/eco_rules.tcl checks/eco_wires.py, \
	    STAGE_IN=$(OUT)/connect/$(DESIGN).odb STAGE_OUT=$(OUT)/route/$(DESIGN) \
	        ECO_NETS=$(OUT)/connect/$(DESIGN).touched ROUTING_LAYERS=$(ECO_LAYERS) \
	        $(PNR) flow/eco_route.tcl && \
	    STAGE_IN=$(OUT)/route/$(DESIGN).odb STAGE_OUT=$(OUT)/route/$(DESIGN) \
	        $(PNR) flow/eco_rules.tcl && \
	    $(PYTHON) checks/eco_wires.py --start $(RELEASED)/final/$(DESIGN).def \
	        --routed $(OUT)/route/$(DESIGN).def --touched $(OUT)/connect/$(DESIGN).touched \
	        --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) > $(OUT)/route/eco_wires.txt)

# --------------------------------------------------------------------------
# Hand-off files
# --------------------------------------------------------------------------

ROUTE_INPUTS = $(LOAD_TCL) flow/timing_report.tcl flow/extract.tcl $(BUILD)/gpe_lane/routed_views/stamp
FINAL_RESULTS = $(addprefix $(OUT)/final/$(DESIGN).,odb def v gds sdc slow.spef typical.spef fast.spef)

$(OUT)/final/stamp: $(OUT)/route/stamp FORCE
	$(call stage,final,$< flow/final.tcl flow/gds_merge.py $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/route/$(DESIGN).odb STAGE_OUT=$(OUT)/final/$(DESIGN) \
	    CORNERS="slow typical fast" CLOCK_TREE_BUILT=1 $(PNR) flow/final.tcl && \
	    $(PYTHON) flow/gds_merge.py --def $(OUT)/final/$(DESIGN).def --top $(DESIGN) \
	        --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	        --cells $(SC_GDS) --blocks $(BUILD)/gpe_lane/final/gpe_lane.gds \
	        --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(OUT)/final/$(DESIGN).gds,$(FINAL_RESULTS))

# --------------------------------------------------------------------------
# Timing estimate before routing
# --------------------------------------------------------------------------

# The new paths on placement wires before the route, for the plan, and on
# the final SPEF after it, in func and in shift.
ECO_CELLS     = spare_g28_*/*
ECO_ENDPOINTS = u_cfg.axi_rdata\[2\]$$_DFFE_PP_/D
ESTIMATE      = STAGE_IN=$(OUT)/connect/$(DESIGN).odb ECO_CELLS='$(ECO_CELLS)' \
                ECO_ENDPOINTS='$(ECO_ENDPOINTS)' $(POST_CTS)
NEW_PATHS     = STAGE_IN=$(OUT)/final/$(DESIGN).odb ECO_CELLS='$(ECO_CELLS)' \
                ECO_ENDPOINTS='$(ECO_ENDPOINTS)' ECO_SPEF=$(OUT)/final/$(DESIGN) $(POST_CTS)
SHIFT_SDC     = STAGE_SDC=constraints/$(DESIGN).shift.sdc

estimate: $(OUT)/connect/stamp
	$(ESTIMATE) $(PNR) flow/eco_estimate.tcl > $(OUT)/connect/estimate_func.log 2>&1
	$(ESTIMATE) $(SHIFT_SDC) $(PNR) flow/eco_estimate.tcl > $(OUT)/connect/estimate_shift.log 2>&1
	grep -h -A8 "^corner\|Endpoint  " $(OUT)/connect/estimate_func.log $(OUT)/connect/estimate_shift.log

new-paths: $(OUT)/final/stamp
	$(NEW_PATHS) $(PNR) flow/eco_estimate.tcl > $(OUT)/final/new_paths_func.log 2>&1
	$(NEW_PATHS) $(SHIFT_SDC) $(PNR) flow/eco_estimate.tcl > $(OUT)/final/new_paths_shift.log 2>&1
	grep -h -A8 "^corner\|Endpoint  " $(OUT)/final/new_paths_func.log $(OUT)/final/new_paths_shift.log

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

IMAGE_WIDTH ?= 1600

image: $(OUT)/final/stamp
	@mkdir -p $(OUT)/image
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/final/$(DESIGN).def \
	LAYOUT_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	LAYOUT_PNG=$(OUT)/image/full.png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit -no_init -no_splash flow/image.tcl > $(OUT)/image/log.txt 2>&1
	convert $(OUT)/image/full.png -colors 16 -strip $(OUT)/image/$(DESIGN)_rev2_eco.png

# --------------------------------------------------------------------------
# Masks of the change
# --------------------------------------------------------------------------

# The GDS against release 1.2's, layer by layer. Any layer outside the
# plan's six fails, and the differing shapes are drawn in red over the
# region of the change: group 28 with the counters and the read mux, and
# lane 6's free pads.
ECO_MASKS = M2 V1 V2 M3 V3 M4
ECO_AREA  = 8 128 95 176
KLAYOUT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: masks

masks: $(OUT)/final/stamp
	@mkdir -p $(OUT)/masks
	$(PYTHON) checks/gds_layers.py --before $(RELEASED)/final/$(DESIGN).gds \
	    --after $(OUT)/final/$(DESIGN).gds --layers $(KLAYOUT_LAYERS) --threads $(PNR_THREADS) \
	    --expect $(addsuffix ' drawing',$(ECO_MASKS)) --diff $(OUT)/masks/diff.gds \
	    > $(OUT)/masks/gds_layers.txt; status=$$?; tail -n 1 $(OUT)/masks/gds_layers.txt; exit $$status
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/diff_image.py --gds $(OUT)/final/$(DESIGN).gds \
	    --diff $(OUT)/masks/diff.gds --layers $(KLAYOUT_LAYERS) --area $(ECO_AREA) \
	    --width $(IMAGE_WIDTH) --out $(OUT)/masks/change.png

# --------------------------------------------------------------------------
# Hand-off views and files
# --------------------------------------------------------------------------

# As the release 1.2 top's: one corner a session on its own SPEF, with an
# SDC without the port driver.
HANDOFF_DIR ?= $(BUILD)/handoff
VIEWS        = $(OUT)/handoff_views
VIEW_RUN     = STAGE_IN=$(OUT)/final/$(DESIGN).odb STAGE_SDC=$(VIEWS)/view.sdc \
               CLOCK_TREE_BUILT=1 VIEW_DIR=$(VIEWS)
VIEW_FILES   = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_*.lib

.PHONY: views collect

views: $(VIEWS)/stamp

$(VIEWS)/stamp: $(OUT)/final/stamp FORCE
	$(call stage,handoff_views,$< flow/views.tcl $(SDC_FILE) $(LOAD_TCL), \
	    grep -v set_driving_cell $(SDC_FILE) > $(VIEWS)/view.sdc && \
	    $(VIEW_RUN) VIEW_CORNER=slow VIEW_SPEF=$(OUT)/final/$(DESIGN).slow.spef \
	        VIEW_LEF=$(VIEWS)/$(DESIGN).lef MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
	        $(PNR) flow/views.tcl && \
	    $(VIEW_RUN) VIEW_CORNER=typical VIEW_SPEF=$(OUT)/final/$(DESIGN).typical.spef \
	        LIB_FILES="$(LIB_FILES_TYPICAL)" MACRO_LIBS="$(MACRO_LIBS_TYPICAL)" \
	        $(PNR) flow/views.tcl && \
	    $(VIEW_RUN) VIEW_CORNER=fast VIEW_SPEF=$(OUT)/final/$(DESIGN).fast.spef \
	        LIB_FILES="$(LIB_FILES_FAST)" MACRO_LIBS="$(MACRO_LIBS_FAST)" \
	        $(PNR) flow/views.tcl,$(VIEW_FILES))

collect: $(VIEWS)/stamp
	@mkdir -p $(HANDOFF_DIR)/vinca_gpe_rev2_eco
	cp $(addprefix $(OUT)/final/$(DESIGN).,odb gds v slow.spef typical.spef fast.spef) \
	    $(VIEWS)/$(DESIGN).lef $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN)_$(corner).lib) \
	    constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(HANDOFF_DIR)/vinca_gpe_rev2_eco/

FORCE:

endif
