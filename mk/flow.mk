# ==========================================================================
# flow.mk    Synthesis and layout stages of both levels
# ==========================================================================

# The level targets call this file again with LEVEL set, so that each level
# reads its own settings under the same variable names.

BUILD     ?= build
FLOW_MAKE  = $(MAKE) --no-print-directory -f mk/flow.mk BUILD=$(BUILD)

ifeq ($(LEVEL),)

# --------------------------------------------------------------------------
# Level targets
# --------------------------------------------------------------------------

LANE_STAGES = synth floorplan pdn scan global-place place place-views repair \
              global-route route eco fill final views image
TOP_STAGES  = synth floorplan pdn scan global-place place repair global-route \
              route eco fill final image

.PHONY: $(addsuffix -lane,$(LANE_STAGES)) $(addsuffix -top,$(TOP_STAGES)) ci-flow \
        floorplan-check floorplan-check-top

# Both levels are built from the patched sources.
$(addsuffix -lane,$(LANE_STAGES)): sources
	@$(FLOW_MAKE) LEVEL=gpe_lane $(@:-lane=)

$(addsuffix -top,$(TOP_STAGES)): sources
	@$(FLOW_MAKE) LEVEL=vinca_gpe $(@:-top=)

ci-flow: sources
	@$(FLOW_MAKE) LEVEL=gpe_lane ci

floorplan-check: sources
	@$(FLOW_MAKE) LEVEL=gpe_lane check

floorplan-check-top: sources
	@$(FLOW_MAKE) LEVEL=vinca_gpe check

else

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

ifndef PNR_TOOL
include tools/tools.mk
endif
include flow/platform.mk
include flow/$(LEVEL).mk

OUT                  = $(BUILD)/$(LEVEL)
export FLOW_DIR      = flow
export PNR_HOOK_DIR  = tools/hooks
STAMP                = python3 flow/stamp.py
PYTHON               = python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# A level's settings may include another level's.
LEVEL_FILES = $(filter-out flow/platform.mk,$(filter flow/%.mk,$(MAKEFILE_LIST)))
SETTINGS    = mk/flow.mk flow/platform.mk $(LEVEL_FILES) tools/tools.mk
STAMP_TEXT  = "$(VT_LIST) | $(SDC_FILE) | $(PLATFORM_DIR) | $(LEVEL)"
LOAD_TCL    = flow/load.tcl flow/save.tcl $(wildcard tools/hooks/*.tcl)
PNR         = $(PNR_RUN) -threads $(PNR_THREADS)
quote       = $(foreach word,$(1),'$(word)')

# $(call stage,NAME,INPUT FILES,COMMAND[,RESULTS]): runs COMMAND unless the
# stamp of NAME holds the hash of its inputs and settings and of its results
# (STAGE/DESIGN.* unless named), and then writes it.
results = $(if $(1),$(1),$(OUT)/$(2)/$(DESIGN).*)
define stage
	@mkdir -p $(OUT)/$(1)
	@if $(STAMP) check $(OUT)/$(1)/stamp --files $(2) $(SETTINGS) --text $(STAMP_TEXT) \
	        --outputs $$(ls $(call results,$(4),$(1)) 2>/dev/null); then \
	    echo "$(DESIGN) $(1): up to date"; \
	else \
	    echo "$(DESIGN) $(1): running"; \
	    rm -f $(OUT)/$(1)/stamp; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(OUT)/$(1)/log.txt 2>&1; then \
	        tail -n 25 $(OUT)/$(1)/log.txt; \
	        echo "$(DESIGN) $(1): failed, see $(OUT)/$(1)/log.txt"; \
	        exit 1; \
	    fi; \
	    echo "$(DESIGN) $(1): done in $$(( $$(date +%s) - start )) s"; \
	    $(STAMP) write $(OUT)/$(1)/stamp --files $(2) $(SETTINGS) --text $(STAMP_TEXT) \
	        --outputs $$(ls $(call results,$(4),$(1)) 2>/dev/null); \
	fi
endef

.PHONY: synth floorplan pdn scan global-place place place-views repair \
        global-route route eco fill final views image ci check \
        lane-views lane-final FORCE

synth:        $(OUT)/synth/stamp
floorplan:    $(OUT)/floorplan/stamp
pdn:          $(OUT)/pdn/stamp
scan:         $(OUT)/scan/stamp
global-place: $(OUT)/global_place/stamp
place:        $(OUT)/place/stamp
place-views:  $(OUT)/views/stamp
repair:       $(OUT)/repair/stamp
global-route: $(OUT)/global_route/stamp
route:        $(OUT)/detail_route/stamp
eco:          $(OUT)/eco/stamp
fill:         $(OUT)/fill/stamp
final:        $(OUT)/final/stamp
views:        $(OUT)/routed_views/stamp

# --------------------------------------------------------------------------
# Lane views for the top
# --------------------------------------------------------------------------

ifneq ($(LANE_VIEWS),)
LANE_VIEW_STAMP = $(BUILD)/gpe_lane/views/stamp
# A top's exported settings reach the lane's make through the environment,
# so the settings that only one top level has are taken out of it.
LANE_ENV = $(if $(LEVEL_ONLY),env $(addprefix -u ,$(LEVEL_ONLY)))

lane-views:
	@$(LANE_ENV) $(FLOW_MAKE) LEVEL=gpe_lane place-views
$(LANE_VIEW_STAMP): lane-views

# From the tree on, the top is timed and streamed with the routed lane.
LANE_FINAL_STAMP = $(BUILD)/gpe_lane/routed_views/stamp
lane-final:
	@$(LANE_ENV) $(FLOW_MAKE) LEVEL=gpe_lane views
$(LANE_FINAL_STAMP): lane-final
endif

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) flow/cell_counts.py \
               $(LANE_VIEW_STAMP)

$(OUT)/synth/stamp: $(LANE_VIEW_STAMP) FORCE
	$(call stage,synth,$(SYNTH_INPUTS), \
	    RTL_FILES="$(RTL_FILES)" SDC_DIR=/opt/signoff SYNTH_DIR=$(OUT)/synth \
	    $(SYNTH_RUN) && \
	    $(PYTHON) flow/cell_counts.py --netlist $(OUT)/synth/$(DESIGN).v \
	        --top $(DESIGN) --estimate $(CELL_ESTIMATE) --ceiling $(CELL_CEILING) \
	        --out $(OUT)/synth/cell_counts.txt)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(OUT)/synth/stamp $(LANE_VIEW_STAMP) flow/floorplan.py \
                   flow/pins.py flow/design_data.py flow/floorplan.tcl $(LOAD_TCL)
FLOORPLAN_DIR    = $(OUT)/floorplan
FLOORPLAN_LEFS   = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

ifeq ($(FLOORPLAN_KIND),lane)
FLOORPLAN_PLAN = \
    $(PYTHON) flow/floorplan.py lane --netlist $(OUT)/synth/$(DESIGN).v \
        --top $(DESIGN) --lef $(FLOORPLAN_LEFS) --utilization $(CORE_UTILIZATION) \
        --tap-cell $(TAP_CELL) --tap-distance $(TAP_DISTANCE) --rows $(CORE_ROWS) \
        --margin-x $(CORE_MARGIN_X) --margin-y $(CORE_MARGIN_Y) \
        --scan-exclude $(SCAN_EXCLUDE) \
        --plan $(FLOORPLAN_DIR)/outline.tcl --derivation $(FLOORPLAN_DIR)/derivation.txt && \
    $(PYTHON) flow/pins.py lane --netlist $(OUT)/synth/$(DESIGN).v --top $(DESIGN) \
        --tracks $(TRACKS_TCL) \
        --die $$(sed -n 's/^set die_area *{0 0 \(.*\)}/\1/p' $(FLOORPLAN_DIR)/outline.tcl) \
        --west $(call quote,$(PINS_WEST)) --east $(call quote,$(PINS_EAST)) \
        --west-layers $(PINS_WEST_LAYERS) --east-layers $(PINS_EAST_LAYERS) \
        --spacing $(PINS_SPACING) --edge-margin $(PINS_EDGE_MARGIN) \
        --out $(FLOORPLAN_DIR)/pins.tcl
else
FLOORPLAN_PLAN = \
    $(PYTHON) flow/floorplan.py top --netlist $(OUT)/synth/$(DESIGN).v \
        --top $(DESIGN) --lef $(FLOORPLAN_LEFS) --utilization $(CORE_UTILIZATION) \
        --tap-cell $(TAP_CELL) --scan-exclude $(SCAN_EXCLUDE) \
        --margin $(CORE_MARGIN) --aspect $(ASPECT_RATIO) --keepout $(KEEPOUT_SHARE) \
        --halo $(MACRO_HALO) --calib-channel $(CALIB_CHANNEL) \
        --frame-channel $(FRAME_CHANNEL) --lane-channel $(LANE_CHANNEL) \
        --order-width $(ORDER_WIDTH) --east-strip $(EAST_STRIP) --frame-place $(FRAME_PLACE) \
        --plan $(FLOORPLAN_DIR)/outline.tcl --derivation $(FLOORPLAN_DIR)/derivation.txt \
        --geometry $(FLOORPLAN_DIR)/geometry.json --macros $(FLOORPLAN_DIR)/macros.tcl && \
    $(PYTHON) flow/pins.py top --netlist $(OUT)/synth/$(DESIGN).v --top $(DESIGN) \
        --tracks $(TRACKS_TCL) --geometry $(FLOORPLAN_DIR)/geometry.json \
        --west $(call quote,$(PINS_WEST)) --north $(call quote,$(PINS_NORTH)) --south $(call quote,$(PINS_SOUTH)) \
        --east $(call quote,$(PINS_EAST)) --east-map $(call quote,$(PINS_EAST_MAP)) \
        --lane-lef $(LANE_LEF) --spacing $(PINS_SPACING) --out $(FLOORPLAN_DIR)/pins.tcl
endif

$(OUT)/floorplan/stamp: $(OUT)/synth/stamp FORCE
	$(call stage,floorplan,$(FLOORPLAN_INPUTS), \
	    $(FLOORPLAN_PLAN) && \
	    NETLIST=$(OUT)/synth/$(DESIGN).v STAGE_OUT=$(FLOORPLAN_DIR)/$(DESIGN) \
	    OUTLINE_TCL=$(FLOORPLAN_DIR)/outline.tcl PINS_TCL=$(FLOORPLAN_DIR)/pins.tcl \
	    $(if $(filter top,$(FLOORPLAN_KIND)),MACRO_TCL=$(FLOORPLAN_DIR)/macros.tcl) \
	    $(PNR) flow/floorplan.tcl)

# --------------------------------------------------------------------------
# Power grid, scan swap, first placement
# --------------------------------------------------------------------------

ifeq ($(FLOORPLAN_KIND),top)
BUMP_PLAN = && $(PYTHON) flow/bumps.py --def $(OUT)/pdn/$(DESIGN).def \
    --geometry $(FLOORPLAN_DIR)/geometry.json --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
    --out $(OUT)/pdn/bumps.tsv --sources $(OUT)/pdn/power_sources.toml
endif

$(OUT)/pdn/stamp: $(OUT)/floorplan/stamp FORCE
	$(call stage,pdn,$< flow/pdn.tcl flow/bumps.py $(PDN_TCL) $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/floorplan/$(DESIGN).odb STAGE_OUT=$(OUT)/pdn/$(DESIGN) \
	    $(PNR) flow/pdn.tcl $(BUMP_PLAN))

$(OUT)/scan/stamp: $(OUT)/pdn/stamp FORCE
	$(call stage,scan,$< flow/scan_swap.tcl $(if $(SPARE_TABLE),flow/spares.tcl) $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/pdn/$(DESIGN).odb STAGE_OUT=$(OUT)/scan/$(DESIGN) \
	    $(PNR) flow/scan_swap.tcl)

$(OUT)/global_place/stamp: $(OUT)/scan/stamp FORCE
	$(call stage,global_place,$< flow/global_place.tcl $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/scan/$(DESIGN).odb STAGE_OUT=$(OUT)/global_place/$(DESIGN) \
	    $(PNR) flow/global_place.tcl)

# --------------------------------------------------------------------------
# Scan stitch and placement
# --------------------------------------------------------------------------

PLACE_INPUTS = $(OUT)/global_place/stamp flow/scan_chains.py flow/scan_stitch.tcl \
               flow/place.tcl flow/timing_report.tcl $(LOAD_TCL)

$(OUT)/place/stamp: $(OUT)/global_place/stamp FORCE
	$(call stage,place,$(PLACE_INPUTS), \
	    $(PYTHON) flow/scan_chains.py --flops $(OUT)/global_place/$(DESIGN).flops.tsv \
	        --pins $(OUT)/global_place/$(DESIGN).pins.tsv --chains $(SCAN_CHAINS) \
	        --max-flops $(SCAN_MAX_FLOPS) --buffer $(SCAN_BUFFER) \
	        --edits $(OUT)/place/scan_edits.tsv --report $(OUT)/place/scan_chains.tsv && \
	    STAGE_IN=$(OUT)/global_place/$(DESIGN).odb STAGE_OUT=$(OUT)/place/$(DESIGN) \
	    SCAN_EDITS=$(OUT)/place/scan_edits.tsv PNR_THREADS=$(PLACE_THREADS) \
	    $(PNR_RUN) -threads $(PLACE_THREADS) flow/place.tcl)

PLACE_THREADS ?= $(PNR_THREADS)
IMAGE_WIDTH   ?= 1600

# --------------------------------------------------------------------------
# Views of the placed lane
# --------------------------------------------------------------------------

# The top is synthesized and placed against these. Its abstract has the
# routed lane's pins and obstructions.
$(OUT)/views/stamp: $(OUT)/place/stamp FORCE
	$(call stage,views,$< flow/views.tcl $(SDC_FILE) $(LOAD_TCL), \
	    grep -v set_driving_cell $(SDC_FILE) > $(OUT)/views/view.sdc && \
	    STAGE_IN=$(OUT)/place/$(DESIGN).odb STAGE_SDC=$(OUT)/views/view.sdc \
	    VIEW_DIR=$(OUT)/views VIEW_CORNER=slow VIEW_LEF=$(OUT)/views/$(DESIGN).lef \
	    $(PNR) flow/views.tcl)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The clock tree stages have their own make include.
$(OUT)/cts/stamp: FORCE
	@$(MAKE) --no-print-directory -f mk/clock.mk BUILD=$(BUILD) LEVEL=$(LEVEL) cts

# --------------------------------------------------------------------------
# Repair, routing and ECO
# --------------------------------------------------------------------------

# Every stage from here on repairs and reports at both corners, with the
# clocks propagated through the tree.
POST_CTS     = CORNERS="slow fast" CLOCK_TREE_BUILT=1
ROUTE_INPUTS = $(LOAD_TCL) flow/timing_report.tcl flow/free_tree_hold.tcl \
               $(LANE_FINAL_STAMP)

$(OUT)/repair/stamp: $(OUT)/cts/stamp $(LANE_FINAL_STAMP) FORCE
	$(call stage,repair,$< flow/repair.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/cts/$(DESIGN).odb STAGE_OUT=$(OUT)/repair/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/repair.tcl)

$(OUT)/global_route/stamp: $(OUT)/repair/stamp FORCE
	$(call stage,global_route,$< flow/global_route.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/repair/$(DESIGN).odb STAGE_OUT=$(OUT)/global_route/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/global_route.tcl)

$(OUT)/detail_route/stamp: $(OUT)/global_route/stamp FORCE
	$(call stage,detail_route,$< flow/detail_route.tcl $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/global_route/$(DESIGN).odb STAGE_OUT=$(OUT)/detail_route/$(DESIGN) \
	    $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/detail_route.tcl)

# Where PAIR_PIN_AIM is set, the first pass trims the lane clock pairs on
# its own aim. The pairing script then times the result flat with the
# lanes, and a further pass trims each pair to the aim that centres its
# registers' offsets at SS and FF, twice, since a resized driver moves the
# slew at its pin.
ifneq ($(PAIR_PIN_AIM),)
ECO_FIRST    = $(OUT)/eco/first/$(DESIGN)
PAIR_INPUTS  = flow/clock_pair_routed.tcl flow/clock_procs.tcl flow/pair_aims.py \
               checks/clock_pairing.py checks/clock_pairing.tcl checks/flat_load.tcl
ECO_PAIR     = && for source in $(OUT)/eco/first $(OUT)/eco; do \
    rm -rf $$source/pair/flat; \
    $(PYTHON) checks/clock_pairing.py --top $$source/pair --lane $(BUILD)/gpe_lane/final \
        --lib-dir $(KIT_LIB_DIR) --run "$(PNR_RUN) -threads 1" --out $$source/pair/flat \
        > $$source/pair/flat.log 2>&1; \
    test -s $$source/pair/flat/offsets.tsv || exit 1; \
    aims=$$($(PYTHON) flow/pair_aims.py --pins $$source/pair/pins.tsv \
                --offsets $$source/pair/flat/offsets.tsv) || exit 1; \
    STAGE_IN=$$source/$(DESIGN).odb STAGE_OUT=$(OUT)/eco/$(DESIGN) PAIR_PIN_AIM="$$aims" \
        $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco.tcl || exit 1; \
    done
else
ECO_FIRST    = $(OUT)/eco/$(DESIGN)
endif

$(OUT)/eco/stamp: $(OUT)/detail_route/stamp FORCE
	$(call stage,eco,$< flow/eco.tcl $(PAIR_INPUTS) $(ROUTE_INPUTS), \
	    mkdir -p $(dir $(ECO_FIRST)) && \
	    STAGE_IN=$(OUT)/detail_route/$(DESIGN).odb STAGE_OUT=$(ECO_FIRST) \
	    $(POST_CTS) $(PNR_RUN) -threads $(ROUTE_THREADS) flow/eco.tcl $(ECO_PAIR))

ROUTE_THREADS ?= $(PNR_THREADS)

# --------------------------------------------------------------------------
# Fill and hand-off files
# --------------------------------------------------------------------------

$(OUT)/fill/stamp: $(OUT)/eco/stamp FORCE
	$(call stage,fill,$< flow/fill.tcl $(LOAD_TCL), \
	    STAGE_IN=$(OUT)/eco/$(DESIGN).odb STAGE_OUT=$(OUT)/fill/$(DESIGN) \
	    $(POST_CTS) $(PNR) flow/fill.tcl)

ifneq ($(LANE_VIEWS),)
BLOCK_GDS = $(BUILD)/gpe_lane/final/gpe_lane.gds
endif

FINAL_RESULTS = $(addprefix $(OUT)/final/$(DESIGN).,odb def v gds sdc slow.spef typical.spef fast.spef)

$(OUT)/final/stamp: $(OUT)/fill/stamp FORCE
	$(call stage,final,$< flow/final.tcl flow/gds_merge.py $(ROUTE_INPUTS), \
	    STAGE_IN=$(OUT)/fill/$(DESIGN).odb STAGE_OUT=$(OUT)/final/$(DESIGN) \
	    CORNERS="slow typical fast" CLOCK_TREE_BUILT=1 $(PNR) flow/final.tcl && \
	    $(PYTHON) flow/gds_merge.py --def $(OUT)/final/$(DESIGN).def --top $(DESIGN) \
	        --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	        --cells $(SC_GDS) --blocks $(BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	        --out $(OUT)/final/$(DESIGN).gds,$(FINAL_RESULTS))

# --------------------------------------------------------------------------
# Views of the routed lane
# --------------------------------------------------------------------------

# One session a corner, on the routed lane's own parasitics, into the
# folder that the top's sign-off reads.
VIEW_RESULTS = $(OUT)/final/$(DESIGN).lef $(OUT)/final/$(DESIGN)_*.lib \
               $(OUT)/final/clock_latency.tsv
VIEW_SESSION = STAGE_IN=$(OUT)/final/$(DESIGN).odb STAGE_SDC=$(OUT)/routed_views/view.sdc \
               CLOCK_TREE_BUILT=1 VIEW_DIR=$(OUT)/final

$(OUT)/routed_views/stamp: $(OUT)/final/stamp FORCE
	$(call stage,routed_views,$< flow/views.tcl flow/clock_procs.tcl $(SDC_FILE) $(LOAD_TCL), \
	    grep -v set_driving_cell $(SDC_FILE) > $(OUT)/routed_views/view.sdc && \
	    $(VIEW_SESSION) VIEW_CORNER=slow VIEW_SPEF=$(OUT)/final/$(DESIGN).slow.spef \
	        VIEW_LEF=$(OUT)/final/$(DESIGN).lef VIEW_LATENCY=$(OUT)/final/clock_latency.tsv \
	        $(PNR) flow/views.tcl && \
	    $(VIEW_SESSION) VIEW_CORNER=typical VIEW_SPEF=$(OUT)/final/$(DESIGN).typical.spef \
	        LIB_FILES="$(LIB_FILES_TYPICAL)" $(PNR) flow/views.tcl && \
	    $(VIEW_SESSION) VIEW_CORNER=fast VIEW_SPEF=$(OUT)/final/$(DESIGN).fast.spef \
	        LIB_FILES="$(LIB_FILES_FAST)" $(PNR) flow/views.tcl,$(VIEW_RESULTS))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# The picture is of the final layout unless IMAGE_STAGE names another
# stage (place, for one).
IMAGE_STAGE ?= final

image: $(OUT)/$(IMAGE_STAGE)/stamp
	@mkdir -p $(OUT)/image
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/$(IMAGE_STAGE)/$(DESIGN).def \
	LAYOUT_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	LAYOUT_PNG=$(OUT)/image/full.png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	    openroad -exit -no_init -no_splash flow/image.tcl > $(OUT)/image/log.txt 2>&1
	convert $(OUT)/image/full.png -colors 16 -strip $(OUT)/image/$(DESIGN)_$(IMAGE_STAGE).png

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

ci: $(OUT)/place/stamp
	@STAGE_IN=$(OUT)/place/$(DESIGN).odb STAGE_OUT=$(OUT)/ci/$(DESIGN) \
	    $(PNR) flow/ci_check.tcl > $(OUT)/place/ci_check.log 2>&1; \
	    status=$$?; grep '^ci check' $(OUT)/place/ci_check.log; exit $$status

check: $(OUT)/place/stamp
	$(PYTHON) checks/floorplan_check.py $(FLOORPLAN_KIND) \
	    --def $(OUT)/place/$(DESIGN).def --start-def $(OUT)/scan/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings flow/$(LEVEL).mk \
	    --limits signoff/$(DESIGN).limits.toml \
	    --clock-map $(SCAN_CLOCK_MAP) --generated $(SCAN_GENERATED)
	$(PYTHON) checks/vt_share.py --def $(OUT)/place/$(DESIGN).def \
	    --netlist $(OUT)/synth/$(DESIGN).v

FORCE:

endif
