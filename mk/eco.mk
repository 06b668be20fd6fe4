# ==========================================================================
# eco.mk    Release 1.1 change as an ECO on the released top
# ==========================================================================

# rtl/, tb/, model/ and tests/ stay as released. The change stands as
# patches in eco/, applied in name order to a copy under build/eco, and
# the ECO top is built in build/vinca_gpe_eco from the released top's
# final database.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_MAKE     = $(MAKE) --no-print-directory -f mk/eco.mk ECO_LEVEL=vinca_gpe BUILD=$(BUILD)

ifeq ($(ECO_LEVEL),)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

ECO_STAGES = synth cone patch repair fill final

.PHONY: eco-src eco-image $(addprefix eco-,$(ECO_STAGES))

eco-src:
	@python3 eco/apply.py --out $(ECO_SRC) --patches $(ECO_PATCHES) \
	    --designs design.json=$(ECO_DIR)/design.json designs/gpe_lane.json=$(ECO_DIR)/gpe_lane.json

# The ECO starts from the released top's final database as make rebuilds
# it, and times and streams with the released lane.
$(addprefix eco-,$(ECO_STAGES)): eco-src final-top
	@$(ECO_MAKE) $(@:eco-%=%)

eco-image: eco-final
	@$(ECO_MAKE) image-eco

else

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

ifndef PNR_TOOL
include tools/tools.mk
# --------------------------------------------------------------------------
# Cones and the patch on the routed top
# --------------------------------------------------------------------------

# The two response flags are the change's only new registers, and the two
# response bits its only outputs with a new driver. Every other register
# of the patched netlist must stand in the released one under its name.
ECO_REGISTERS = u_cfg.write_error* u_cfg.read_error*
ECO_OUTPUTS   = axi_bresp[1] axi_rresp[1]

$(OUT)/cone/stamp: $(OUT)/synth/stamp
	$(call stage,cone,$< flow/eco_cone.py $(RELEASED)/synth/$(DESIGN).v, \
	    $(PYTHON) flow/eco_cone.py --netlist $(OUT)/synth/$(DESIGN).v \
	        --released $(RELEASED)/synth/$(DESIGN).v --top $(DESIGN) --lef $(SC_LEFS) \
	        --registers $(call quote,$(ECO_REGISTERS)) --outputs $(call quote,$(ECO_OUTPUTS)) \
	        --edits $(OUT)/cone/edits.tsv --report $(OUT)/cone/cone.txt, \
	    $(OUT)/cone/edits.tsv $(OUT)/cone/cone.txt)

quote = $(foreach word,$(1),'$(word)')

$(OUT)/patch/stamp: $(OUT)/cone/stamp
	$(call stage,patch,$< flow/eco_patch.tcl flow/free_tree_hold.tcl $(RELEASED)/final/stamp $(LOAD_TCL), \
	    STAGE_IN=$(RELEASED)/final/$(DESIGN).odb STAGE_OUT=$(OUT)/patch/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) \
	    $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_patch.tcl)

# --------------------------------------------------------------------------
# Repair, fill and hand-off files
# --------------------------------------------------------------------------

ROUTE_INPUTS = $(LOAD_TCL) flow/timing_report.tcl flow/free_tree_hold.tcl \
               $(BUILD)/gpe_lane/routed_views/stamp

$(OUT)/repair/stamp: $(OUT)/patch/stamp
	$(call stage,repair,$< $(OUT)/cone/edits.tsv flow/eco_repair.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/patch/$(DESIGN).odb STAGE_OUT=$(OUT)/repair/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_repair.tcl)

$(OUT)/fill/stamp: $(OUT)/repair/stamp
	$(call stage,fill,$< flow/fill.tcl $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/repair/$(DESIGN).odb STAGE_OUT=$(OUT)/fill/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/fill.tcl)

FINAL_RESULTS = $(addprefix $(OUT)/final/$(DESIGN).,odb def v gds sdc slow.spef typical.spef fast.spef)

$(OUT)/final/stamp: $(OUT)/fill/stamp
	$(call stage,final,$< flow/final.tcl flow/gds_merge.py $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/fill/$(DESIGN).odb STAGE_OUT=$(OUT)/final/$(DESIGN) \
	    CORNERS="slow typical fast" CLOCK_TREE_BUILT=1 $(PNR) flow/final.tcl && \
	    $(PYTHON) flow/gds_merge.py --def $(OUT)/final/$(DESIGN).def --top $(DESIGN) \
	        --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	        --cells $(SC_GDS) --blocks $(BUILD)/gpe_lane/final/gpe_lane.gds \
	        --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(OUT)/final/$(DESIGN).gds,$(FINAL_RESULTS))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

IMAGE_WIDTH ?= 1600

image-eco: $(OUT)/final/stamp
	@mkdir -p $(OUT)/image
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/final/$(DESIGN).def \
	LAYOUT_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	LAYOUT_PNG=$(OUT)/image/full.png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit -no_init -no_splash flow/image.tcl > $(OUT)/image/log.txt 2>&1
	convert $(OUT)/image/full.png -colors 16 -strip $(OUT)/image/$(DESIGN)_eco.png

endif
include flow/platform.mk
include flow/vinca_gpe.mk

RELEASED     = $(BUILD)/vinca_gpe
OUT          = $(BUILD)/vinca_gpe_eco
export FLOW_DIR     = flow
export PNR_HOOK_DIR = tools/hooks
STAMP        = python3 flow/stamp.py
PYTHON       = python3
PNR          = $(PNR_RUN) -threads $(PNR_THREADS)

ECO_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))")
SETTINGS     = mk/eco.mk flow/platform.mk flow/vinca_gpe.mk tools/tools.mk
STAMP_TEXT   = "$(VT_LIST) | $(SDC_FILE) | $(PLATFORM_DIR) | eco"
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
	    echo "eco $(1): up to date"; \
	else \
	    echo "eco $(1): running"; \
	    rm -f $(OUT)/$(1)/stamp; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(OUT)/$(1)/log.txt 2>&1; then \
	        tail -n 25 $(OUT)/$(1)/log.txt; \
	        echo "eco $(1): failed, see $(OUT)/$(1)/log.txt"; \
	        exit 1; \
	    fi; \
	    echo "eco $(1): done in $$(( $$(date +%s) - start )) s"; \
	    $(STAMP) write $(OUT)/$(1)/stamp --files $(2) $(SETTINGS) --text $(STAMP_TEXT) \
	        --outputs $$(ls $(call results,$(4),$(1)) 2>/dev/null); \
	fi
endef

.PHONY: synth cone patch repair fill final image-eco

synth:  $(OUT)/synth/stamp
cone:   $(OUT)/cone/stamp
patch:  $(OUT)/patch/stamp
repair: $(OUT)/repair/stamp
fill:   $(OUT)/fill/stamp
final:  $(OUT)/final/stamp

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# Same script and settings as the released top, against the placed lane's
# views as there.
$(OUT)/synth/stamp:
	$(call stage,synth,$(ECO_RTL) $(SDC_FILE) $(SYNTH_SCRIPT) $(BUILD)/gpe_lane/views/stamp, \
	    RTL_FILES="$(ECO_RTL)" SDC_DIR=/opt/signoff SYNTH_DIR=$(OUT)/synth $(SYNTH_RUN))

# --------------------------------------------------------------------------
# Cones and the patch on the routed top
# --------------------------------------------------------------------------

# The two response flags are the change's only new registers, and the two
# response bits its only outputs with a new driver. Every other register
# of the patched netlist must stand in the released one under its name.
ECO_REGISTERS = u_cfg.write_error* u_cfg.read_error*
ECO_OUTPUTS   = axi_bresp[1] axi_rresp[1]

$(OUT)/cone/stamp: $(OUT)/synth/stamp
	$(call stage,cone,$< flow/eco_cone.py $(RELEASED)/synth/$(DESIGN).v, \
	    $(PYTHON) flow/eco_cone.py --netlist $(OUT)/synth/$(DESIGN).v \
	        --released $(RELEASED)/synth/$(DESIGN).v --top $(DESIGN) --lef $(SC_LEFS) \
	        --registers $(call quote,$(ECO_REGISTERS)) --outputs $(call quote,$(ECO_OUTPUTS)) \
	        --edits $(OUT)/cone/edits.tsv --report $(OUT)/cone/cone.txt, \
	    $(OUT)/cone/edits.tsv $(OUT)/cone/cone.txt)

quote = $(foreach word,$(1),'$(word)')

$(OUT)/patch/stamp: $(OUT)/cone/stamp
	$(call stage,patch,$< flow/eco_patch.tcl flow/free_tree_hold.tcl $(RELEASED)/final/stamp $(LOAD_TCL), \
	    STAGE_IN=$(RELEASED)/final/$(DESIGN).odb STAGE_OUT=$(OUT)/patch/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) \
	    $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_patch.tcl)

# --------------------------------------------------------------------------
# Repair, fill and hand-off files
# --------------------------------------------------------------------------

ROUTE_INPUTS = $(LOAD_TCL) flow/timing_report.tcl flow/free_tree_hold.tcl \
               $(BUILD)/gpe_lane/routed_views/stamp

$(OUT)/repair/stamp: $(OUT)/patch/stamp
	$(call stage,repair,$< $(OUT)/cone/edits.tsv flow/eco_repair.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/patch/$(DESIGN).odb STAGE_OUT=$(OUT)/repair/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_repair.tcl)

$(OUT)/fill/stamp: $(OUT)/repair/stamp
	$(call stage,fill,$< flow/fill.tcl $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/repair/$(DESIGN).odb STAGE_OUT=$(OUT)/fill/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/fill.tcl)

FINAL_RESULTS = $(addprefix $(OUT)/final/$(DESIGN).,odb def v gds sdc slow.spef typical.spef fast.spef)

$(OUT)/final/stamp: $(OUT)/fill/stamp
	$(call stage,final,$< flow/final.tcl flow/gds_merge.py $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/fill/$(DESIGN).odb STAGE_OUT=$(OUT)/final/$(DESIGN) \
	    CORNERS="slow typical fast" CLOCK_TREE_BUILT=1 $(PNR) flow/final.tcl && \
	    $(PYTHON) flow/gds_merge.py --def $(OUT)/final/$(DESIGN).def --top $(DESIGN) \
	        --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	        --cells $(SC_GDS) --blocks $(BUILD)/gpe_lane/final/gpe_lane.gds \
	        --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(OUT)/final/$(DESIGN).gds,$(FINAL_RESULTS))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

IMAGE_WIDTH ?= 1600

image-eco: $(OUT)/final/stamp
	@mkdir -p $(OUT)/image
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/final/$(DESIGN).def \
	LAYOUT_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	LAYOUT_PNG=$(OUT)/image/full.png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit -no_init -no_splash flow/image.tcl > $(OUT)/image/log.txt 2>&1
	convert $(OUT)/image/full.png -colors 16 -strip $(OUT)/image/$(DESIGN)_eco.png

endif
