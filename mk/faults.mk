# ==========================================================================
# faults.mk    Planted faults that each own check must catch
# ==========================================================================

# The level targets call this file again with LEVEL set, as the flow does.
# Every planted input is written under $(BUILD)/faults, never over the
# committed files or the flow's own outputs.

BUILD       ?= build
PYTHON       = python3
FAULTS_DIR   = $(BUILD)/faults
FAULTS_MAKE  = $(MAKE) --no-print-directory -f mk/faults.mk BUILD=$(BUILD)
PLANT        = $(PYTHON) tests/faults/plant.py

# $(call expect_fault,NAME,COMMAND,PATTERN): COMMAND must fail and print a
# line that matches PATTERN
expect_fault = \
    mkdir -p $(FAULTS_DIR); \
    $(2) > $(FAULTS_DIR)/$(1).log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] && grep -qE '$(strip $(3))' $(FAULTS_DIR)/$(1).log; then \
        echo "$(1): caught, exit $$status"; grep -E '$(strip $(3))' $(FAULTS_DIR)/$(1).log | head -n 6; \
    else \
        echo "$(1): MISSED, exit $$status, log in $(FAULTS_DIR)/$(1).log"; exit 1; \
    fi

ifeq ($(LEVEL),)

# --------------------------------------------------------------------------
# Level targets
# --------------------------------------------------------------------------

.PHONY: check-faults faults-scan-lane faults-scan-top faults-xcheck faults-floorplan-lane \
        faults-floorplan-top faults-power-sources faults-gating-probe

check-faults: faults-scan-lane faults-scan-top faults-xcheck faults-floorplan-lane \
              faults-floorplan-top faults-power-sources faults-gating-probe

faults-scan-lane: place-lane
	@$(FAULTS_MAKE) LEVEL=gpe_lane scan

faults-scan-top: place-lane place-top
	@$(FAULTS_MAKE) LEVEL=vinca_gpe scan

faults-floorplan-lane: place-lane
	@$(FAULTS_MAKE) LEVEL=gpe_lane floorplan

faults-floorplan-top: place-top
	@$(FAULTS_MAKE) LEVEL=vinca_gpe floorplan

# --------------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------------

# The ingress buffer's fill count loses its reset, so gate_ready, which is
# decoded from it, stays unknown after every reset.
faults-xcheck: sources
	@$(PLANT) reset-drop --design $(SOURCES_DIR)/design.json --file gpe_ingress.sv \
	    --register skid_count --out $(FAULTS_DIR)/xcheck
	@$(call expect_fault,xcheck_gate_ready, \
	    $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(FAULTS_DIR)/xcheck \
	        XCHECK_DESIGN=$(FAULTS_DIR)/xcheck/design.json, \
	    gate_ready is x)

# --------------------------------------------------------------------------
# Gating probe
# --------------------------------------------------------------------------

# The release 1.3 RTL under the current bench keeps a lane's gate open while
# its waveform reset is held, which the gating probe must catch. The RTL
# patches of releases 1.4 to 1.6 are left out, since each later one applies
# only on top of the one before.
GATING_FAULTS = $(FAULTS_DIR)/gating
GATING_LATER  = eco/70-rtl-fixes.patch eco/92-rtl-timeline.patch eco/99-rtl-held-gates.patch

faults-gating-probe:
	@$(MAKE) --no-print-directory sources SOURCES_DIR=$(GATING_FAULTS) \
	    SOURCES_PATCHES="$(filter-out $(GATING_LATER),$(SOURCES_PATCHES))"
	@$(call expect_fault,gating_share_release_1_3, \
	    $(MAKE) --no-print-directory gating-probe GATING_SOURCES=$(GATING_FAULTS) \
	        GATING_DIR=$(GATING_FAULTS)/run, \
	    CHECK gated_share)

# --------------------------------------------------------------------------
# Supply points
# --------------------------------------------------------------------------

# The first VDD point of a copy of the committed supply points moves 2 um
# east, off its strap, and then the check reads a pdn folder that does not
# exist. This plant is written here rather than in plant.py, because tests/
# keeps its released content.
POWER_FAULTS = $(FAULTS_DIR)/power_sources

faults-power-sources: pdn-top
	@mkdir -p $(POWER_FAULTS)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    open(sys.argv[2], "w").write(re.sub(r"(\[\"M9\", +)([0-9.]+)", \
	        lambda point: f"{point[1]}{float(point[2]) + 2:.3f}", text, count=1))' \
	    $(POWER_SOURCES) $(POWER_FAULTS)/point_moved.toml
	@$(call expect_fault,power_sources_point_moved, \
	    $(call power_sources_check,$(POWER_FAULTS)/point_moved.toml,$(POWER_SOURCES_PLAN)), \
	    FAIL .*point_moved.toml: VDD point .* is not in the plan)
	@$(call expect_fault,power_sources_no_plan, \
	    $(call power_sources_check,$(POWER_SOURCES),$(POWER_FAULTS)/no_pdn_stage), \
	    FAIL .*power_sources.toml is missing)

else

# --------------------------------------------------------------------------
# Settings of the level
# --------------------------------------------------------------------------

include flow/platform.mk
include flow/$(LEVEL).mk

OUT       = $(BUILD)/$(DESIGN)
LEVEL_DIR = $(FAULTS_DIR)/$(DESIGN)
LEFS      = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# $(call floorplan_check,PLACED DEF,STARTING DEF): the command of the check
# stage in flow.mk with the layouts open to replacement. It is repeated here
# because a change to flow.mk would redo every stage of the flow, so the two
# must be changed together.
floorplan_check = \
    $(PYTHON) checks/floorplan_check.py $(FLOORPLAN_KIND) --def $(1) --start-def $(2) \
        --lef $(LEFS) --settings flow/$(LEVEL).mk --limits signoff/$(DESIGN).limits.toml \
        --clock-map $(SCAN_CLOCK_MAP) --generated $(SCAN_GENERATED)
PLACED_DEF      = $(OUT)/place/$(DESIGN).def
STARTING_DEF    = $(OUT)/scan/$(DESIGN).def

# The lane's chain 3 and the top's own chain 85 are cut before their tenth cell
ifeq ($(FLOORPLAN_KIND),top)
SCAN_CHAIN = 85
else
SCAN_CHAIN = 3
endif

.PHONY: scan floorplan

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

scan:
	@mkdir -p $(LEVEL_DIR)
	@$(PLANT) scan-link --netlist $(OUT)/place/$(DESIGN).v --order $(OUT)/place/scan_edits.tsv \
	    --chain $(SCAN_CHAIN) --position 10 --out $(LEVEL_DIR)/scan_link.v
	@$(call expect_fault,$(DESIGN)_scan_link, \
	    $(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD) LEVEL=$(LEVEL) scan-sim \
	        SCAN_NETLIST=$(LEVEL_DIR)/scan_link.v SCAN_SIM_DIR=$(LEVEL_DIR)/scan, \
	    fault: chain $(SCAN_CHAIN):|BENCH FAIL|simulation exit 1)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

PLANT_LAYOUT = --def $(PLACED_DEF) --lef $(LEFS) --settings flow/$(LEVEL).mk

floorplan:
	@mkdir -p $(LEVEL_DIR)
	@$(PLANT) outline $(FLOORPLAN_KIND) --size small $(PLANT_LAYOUT) \
	    --start-def $(STARTING_DEF) --out $(LEVEL_DIR)/outline_small.def
	@$(call expect_fault,$(DESIGN)_outline_small, \
	    $(call floorplan_check,$(PLACED_DEF),$(LEVEL_DIR)/outline_small.def), \
	    FAIL starting utilization .* is over)
	@$(PLANT) outline $(FLOORPLAN_KIND) --size large $(PLANT_LAYOUT) \
	    --start-def $(STARTING_DEF) --out $(LEVEL_DIR)/outline_large.def
	@$(call expect_fault,$(DESIGN)_outline_large, \
	    $(call floorplan_check,$(PLACED_DEF),$(LEVEL_DIR)/outline_large.def), \
	    FAIL starting utilization .* is under)
ifeq ($(FLOORPLAN_KIND),top)
	@$(PLANT) macro lane --index 3 $(PLANT_LAYOUT) --out $(LEVEL_DIR)/lane_moved.def
	@$(call expect_fault,$(DESIGN)_lane_stack, \
	    $(call floorplan_check,$(LEVEL_DIR)/lane_moved.def,$(STARTING_DEF)), \
	    FAIL lane 3 stands)
	@$(PLANT) macro frame --index 3 $(PLANT_LAYOUT) --out $(LEVEL_DIR)/frame_moved.def
	@$(call expect_fault,$(DESIGN)_frame_level, \
	    $(call floorplan_check,$(LEVEL_DIR)/frame_moved.def,$(STARTING_DEF)), \
	    FAIL .*g_lane.3.*(not level with its lane|not on the level of|not north of))
endif

endif
