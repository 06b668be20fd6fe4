# ==========================================================================
# eco.mk    Release 1.1 change as an ECO on the released top
# ==========================================================================

# rtl/, tb/, model/ and tests/ stay as released. The change stands as
# patches in eco/, applied in name order to a copy under build/eco, and
# the ECO top is built in build/vinca_gpe_eco from the released top's
# final database.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
# The release 1.1 and 1.2 levels read exactly these patches. Later
# releases' patches are applied to copies of their own.
ECO_PATCHES  = eco/10-rtl-slverr.patch eco/20-bench-responses.patch eco/40-bench-lane.patch
ECO_MAKE     = $(MAKE) --no-print-directory -f mk/eco.mk ECO_LEVEL=vinca_gpe BUILD=$(BUILD)

ifeq ($(ECO_LEVEL),)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

ECO_STAGES = synth cone patch repair fill final

.PHONY: eco-src eco-function lane-draw-eco eco-image $(addprefix eco-,$(ECO_STAGES))

eco-src:
	@python3 eco/apply.py --out $(ECO_SRC) --patches $(ECO_PATCHES) \
	    --designs design.json=$(ECO_DIR)/design.json designs/gpe_lane.json=$(ECO_DIR)/gpe_lane.json

# CI runs the ECO configuration's lock, design and bench checks on the
# patched copy, which fails where a patch does not apply.
ECO_BENCH_JOBS ?= 4

eco-function: eco-src
	signoff run signoff/vinca_gpe_eco.toml --only lock,design,bench -j $(ECO_BENCH_JOBS) \
	    --out $(BUILD)/ci/vinca_gpe_eco.function

# The lane's own mutant draw on the release 1.1 bench: the lane's
# configuration with the patched copy's lane description, written to the
# build folder. The lane's sign-off keeps the released bench.
lane-draw-eco: eco-src
	sed 's#^design *= .*#design  = "$(ECO_DIR)/gpe_lane.json"#' signoff/gpe_lane.toml \
	    > $(ECO_DIR)/gpe_lane_eco.toml
	signoff run $(ECO_DIR)/gpe_lane_eco.toml --only lock,design,bench,mutants -j $(THREADS) \
	    --out $(BUILD)/checks/lane_draw_eco

# The ECO starts from the released top's final database as make rebuilds
# it, and times and streams with the released lane.
$(addprefix eco-,$(ECO_STAGES)): eco-src final-top
	@$(ECO_MAKE) $(@:eco-%=%)

eco-image: eco-final
	@$(ECO_MAKE) image-eco

# --------------------------------------------------------------------------
# Own checks on the ECO top
# --------------------------------------------------------------------------

# The released checks, pointed at the patched copy, the ECO top's final
# netlist and layout, and its sign-off run. Scan chains are the released
# ones, since the two new flags are not scan registers.
ECO_OUT       = $(BUILD)/vinca_gpe_eco
ECO_SIGNOFF   = $(BUILD)/signoff/vinca_gpe_eco
ECO_CHECKS    = equiv-eco xcheck-eco scan-sim-eco floorplan-check-eco flat-timing-eco \
                trunk-report-eco

.PHONY: own-checks-eco $(ECO_CHECKS)

own-checks-eco: $(ECO_CHECKS)

equiv-eco: eco-final
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe equiv \
	    DESIGN_JSON=$(ECO_DIR)/design.json EQUIV_SOURCE=$(ECO_OUT) EQUIV_STAGES="synth final" \
	    EQUIV_DIR=$(BUILD)/equiv/vinca_gpe_eco EQUIV_HINTS=$(ECO_OUT)/synth/stages

xcheck-eco: eco-src
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) xcheck \
	    XCHECK_DESIGN=$(ECO_DIR)/design.json XCHECK_DIR=$(BUILD)/checks/xcheck_eco

scan-sim-eco: eco-final place-lane
	@$(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=vinca_gpe scan-sim \
	    DESIGN_JSON=$(ECO_DIR)/design.json SCAN_NETLIST=$(ECO_OUT)/final/vinca_gpe.v \
	    SCAN_SIM_DIR=$(BUILD)/checks/scan/vinca_gpe_eco

floorplan-check-eco: eco-final
	@$(ECO_MAKE) check

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF) \
	    FLAT_TIMING_DIR=$(BUILD)/checks/flat_timing_eco

trunk-report-eco: eco-final
	@$(MAKE) --no-print-directory trunk-report TRUNK_TOP_DB=$(ECO_OUT)/final/vinca_gpe.odb \
	    TRUNK_RUN=signoff-eco TRUNK_DIR=$(ECO_OUT)/trunk

else

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

ifndef PNR_TOOL
include tools/tools.mk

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

.PHONY: synth cone patch repair fill final image-eco check views collect FORCE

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
$(OUT)/synth/stamp: FORCE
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

$(OUT)/cone/stamp: $(OUT)/synth/stamp FORCE
	$(call stage,cone,$< flow/eco_cone.py $(RELEASED)/synth/$(DESIGN).v, \
	    $(PYTHON) flow/eco_cone.py --netlist $(OUT)/synth/$(DESIGN).v \
	        --released $(RELEASED)/synth/$(DESIGN).v --top $(DESIGN) --lef $(SC_LEFS) \
	        --registers $(call quote,$(ECO_REGISTERS)) --outputs $(call quote,$(ECO_OUTPUTS)) \
	        --edits $(OUT)/cone/edits.tsv --report $(OUT)/cone/cone.txt, \
	    $(OUT)/cone/edits.tsv $(OUT)/cone/cone.txt)

quote = $(foreach word,$(1),'$(word)')

$(OUT)/patch/stamp: $(OUT)/cone/stamp FORCE
	$(call stage,patch,$< flow/eco_patch.tcl flow/free_tree_hold.tcl $(RELEASED)/final/stamp $(LOAD_TCL), \
	    STAGE_IN=$(RELEASED)/final/$(DESIGN).odb STAGE_OUT=$(OUT)/patch/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) \
	    $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_patch.tcl)

# --------------------------------------------------------------------------
# Repair, fill and hand-off files
# --------------------------------------------------------------------------

ROUTE_INPUTS = $(LOAD_TCL) flow/timing_report.tcl flow/free_tree_hold.tcl \
               $(BUILD)/gpe_lane/routed_views/stamp

$(OUT)/repair/stamp: $(OUT)/patch/stamp FORCE
	$(call stage,repair,$< $(OUT)/cone/edits.tsv flow/eco_repair.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/patch/$(DESIGN).odb STAGE_OUT=$(OUT)/repair/$(DESIGN) \
	    ECO_EDITS=$(OUT)/cone/edits.tsv $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco_repair.tcl)

$(OUT)/fill/stamp: $(OUT)/repair/stamp FORCE
	$(call stage,fill,$< flow/fill.tcl $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/repair/$(DESIGN).odb STAGE_OUT=$(OUT)/fill/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/fill.tcl)

FINAL_RESULTS = $(addprefix $(OUT)/final/$(DESIGN).,odb def v gds sdc slow.spef typical.spef fast.spef)

$(OUT)/final/stamp: $(OUT)/fill/stamp FORCE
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

# --------------------------------------------------------------------------
# Floorplan and SLVT share of the ECO layout
# --------------------------------------------------------------------------

check: $(OUT)/final/stamp
	$(PYTHON) checks/floorplan_check.py top \
	    --def $(OUT)/final/$(DESIGN).def --start-def $(RELEASED)/scan/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/vinca_gpe.mk \
	    --limits signoff/$(DESIGN).limits.toml \
	    --clock-map $(SCAN_CLOCK_MAP) --generated $(SCAN_GENERATED)
	$(PYTHON) checks/vt_share.py --def $(OUT)/final/$(DESIGN).def \
	    --netlist $(OUT)/synth/$(DESIGN).v

# --------------------------------------------------------------------------
# Hand-off views and files
# --------------------------------------------------------------------------

# As the released top's: one corner a session on its own SPEF, with an SDC
# without the port driver.
HANDOFF_DIR ?= $(BUILD)/handoff
VIEWS        = $(OUT)/handoff_views
VIEW_RUN     = STAGE_IN=$(OUT)/final/$(DESIGN).odb STAGE_SDC=$(VIEWS)/view.sdc \
               CLOCK_TREE_BUILT=1 VIEW_DIR=$(VIEWS)
VIEW_FILES   = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_*.lib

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
	@mkdir -p $(HANDOFF_DIR)/vinca_gpe_eco
	cp $(addprefix $(OUT)/final/$(DESIGN).,odb gds v slow.spef typical.spef fast.spef) \
	    $(VIEWS)/$(DESIGN).lef $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN)_$(corner).lib) \
	    constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(HANDOFF_DIR)/vinca_gpe_eco/

FORCE:

endif
