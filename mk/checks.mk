# ==========================================================================
# checks.mk    Equivalence, reset X and scan shift checks
# ==========================================================================

# The level targets call this file again with LEVEL set, as the flow does,
# so that each level reads its own settings.

BUILD      ?= build
THREADS    ?= 4
PYTHON      = python3
CHECK_MAKE  = $(MAKE) --no-print-directory -f mk/checks.mk BUILD=$(BUILD)

ifndef EQUIV_TOOL
include tools/tools.mk
endif
include tools/equiv.mk tools/xcheck.mk tools/scan_sim.mk

ifeq ($(LEVEL),)

# --------------------------------------------------------------------------
# Level targets
# --------------------------------------------------------------------------

.PHONY: equiv-lane equiv-top xcheck scan-sim-lane scan-sim-top

equiv-lane: place-lane
	@$(CHECK_MAKE) LEVEL=gpe_lane equiv

# The top's synthesized, placed and final netlists
equiv-top: final-top
	@$(CHECK_MAKE) LEVEL=vinca_gpe equiv EQUIV_STAGES="synth place final"

scan-sim-lane: place-lane
	@$(CHECK_MAKE) LEVEL=gpe_lane scan-sim

# The top's chains are those of the tree stage's order, through the final
# netlist.
scan-sim-top: place-lane final-top
	@$(CHECK_MAKE) LEVEL=vinca_gpe scan-sim SCAN_NETLIST=$(BUILD)/vinca_gpe/final/vinca_gpe.v \
	    SCAN_RECORD=$(BUILD)/vinca_gpe/cts/scan_edits.tsv

# --------------------------------------------------------------------------
# Reset X check on the RTL
# --------------------------------------------------------------------------

XCHECK_DIR    = $(BUILD)/checks/xcheck
XCHECK_DESIGN = build/sources/design.json
XCHECK_MODELS = tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/icg_asap7.v

xcheck: sources
	@mkdir -p $(XCHECK_DIR)
	@$(PYTHON) checks/sim_files.py $(XCHECK_DESIGN) --extra $(XCHECK_MODELS) tb/xcheck_tb.sv \
	    --out $(XCHECK_DIR)/files.f
	@start=$$(date +%s); \
	$(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/log.txt); status=$$?; \
	grep -E '^(ERROR|BENCH|last reset)' $(XCHECK_DIR)/log.txt; \
	echo "xcheck: exit $$status in $$(( $$(date +%s) - start )) s, log in $(XCHECK_DIR)/log.txt"; \
	test $$status -eq 0 && tail -n 1 $(XCHECK_DIR)/log.txt | grep -qx 'BENCH PASS'

else

# --------------------------------------------------------------------------
# Settings of the level
# --------------------------------------------------------------------------

include flow/platform.mk
include flow/$(LEVEL).mk

OUT        = $(BUILD)/$(LEVEL)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

SCAN_ENABLE  = scan_en
SCAN_OUTPUTS = scan_out

.PHONY: equiv scan-sim

# --------------------------------------------------------------------------
# Equivalence of the synthesized and placed netlists
# --------------------------------------------------------------------------

# Scan is compared in functional mode, with its enable held low and its
# outputs left out, because the RTL ties them low. Partitions and macros are
# boxes compared at their pins, defined by their Liberty views, and the
# lane's own proof covers its inside.
EQUIV_DIR     = $(BUILD)/equiv/$(DESIGN)
EQUIV_SOURCE  = $(OUT)
EQUIV_STAGES  = synth place
EQUIV_LIBS    = $(LIB_FILES) $(MACRO_LIBS)
EQUIV_HINTS   = $(wildcard $(OUT)/synth/stages)

# Registers that a layout made of other cells, by synthesis and layout name
EQUIV_MAP           =
EQUIV_SYNTH_NETLIST = $(OUT)/synth/$(DESIGN).v

equiv:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(equiv_reference) || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	@status=0; \
	for stage in $(EQUIV_STAGES); do \
	    $(call equiv_stage,$$stage,$(EQUIV_SOURCE)/$$stage/$(DESIGN).v) || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# --------------------------------------------------------------------------

SCAN_SIM_DIR     = $(BUILD)/checks/scan/$(DESIGN)
SCAN_NETLIST     = $(OUT)/place/$(DESIGN).v
SCAN_RECORD      = $(OUT)/place/scan_edits.tsv
SCAN_SIM_MODELS  = tb/models/icg_asap7.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v

# A table of plain flops that a scan multiplexer feeds puts them on the chains
SCAN_MUXES       =

# The top's chains of lane i run through that lane's own netlist
ifeq ($(FLOORPLAN_KIND),top)
SCAN_PARTITIONS  = $(BUILD)/gpe_lane/place/gpe_lane.v
SCAN_PARTITION_RECORDS = --partition-order gpe_lane=$(BUILD)/gpe_lane/place/scan_edits.tsv
endif

scan-sim:
	@rm -rf $(SCAN_SIM_DIR) && mkdir -p $(SCAN_SIM_DIR)
	@$(call scan_cell_models,$(LIB_FILES),$(SCAN_SIM_DIR)/cells.v) || \
	    { tail -n 20 $(SCAN_SIM_DIR)/cells.v.log; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) $(SCAN_PARTITIONS) \
	    --design $(DESIGN_JSON) --models $(SCAN_SIM_DIR)/cells.v $(SCAN_SIM_MODELS) \
	    --order $(SCAN_RECORD) $(SCAN_PARTITION_RECORDS) $(if $(SCAN_MUXES),--scan-muxes $(SCAN_MUXES)) \
	    --out $(SCAN_SIM_DIR) \
	    > $(SCAN_SIM_DIR)/trace.txt 2>&1; trace=$$?; \
	cat $(SCAN_SIM_DIR)/trace.txt; \
	printf '%s\n' $(SCAN_SIM_DIR)/cells.v $(SCAN_SIM_MODELS) $(SCAN_SIM_DIR)/extra_cells.v \
	    $(SCAN_NETLIST) $(SCAN_PARTITIONS) $(SCAN_SIM_DIR)/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f; \
	$(call scan_sim_run,$(SCAN_SIM_DIR)/files.f,$(SCAN_SIM_DIR)/log.txt); sim=$$?; \
	grep -E '^(ERROR|BENCH|[0-9]+ chains)' $(SCAN_SIM_DIR)/log.txt; \
	echo "$(DESIGN) scan-sim: trace exit $$trace, simulation exit $$sim in $$(( $$(date +%s) - start )) s"; \
	test $$trace -eq 0 && test $$sim -eq 0 && tail -n 1 $(SCAN_SIM_DIR)/log.txt | grep -qx 'BENCH PASS'

endif
