# ==========================================================================
# equiv.mk    Equivalence checker command lines
# ==========================================================================

EQUIV_WALL_S ?= 900

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------

# Flat word-level reference of the RTL, with partitions and macros as boxes
equiv_reference = \
    $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
        $(addprefix --blackbox ,$(BLACKBOXES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
        --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v \
        $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1

# --------------------------------------------------------------------------
# One netlist
# --------------------------------------------------------------------------

# $(call equiv_stage,STAGE,NETLIST). The checker refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the resolved
# folder with its inputs in in/. Any exit but 0 fails, since 2 can hide a
# real difference that the search did not finish. The checker pairs free
# registers by name, so the job's copy of the netlist gives each register
# of EQUIV_MAP its synthesis name, which EQUIV_SYNTH_NETLIST must hold.
equiv_stage = \
    $(PYTHON) tools/equiv_job.py --design $(DESIGN_JSON) --netlist $(2) --name $(1) \
        --dir $(EQUIV_DIR) --reference reference.v --libs $(EQUIV_LIBS) \
        --remove-ports $(SCAN_OUTPUTS) --constants $(SCAN_ENABLE)=0 --ignore-cells $(TAP_CELL) \
        $(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS)) --wall $(EQUIV_WALL_S) --threads $(THREADS) \
        $(if $(EQUIV_MAP),--register-map $(EQUIV_MAP) --synthesized $(EQUIV_SYNTH_NETLIST)) && \
    ( cd "$$(realpath $(EQUIV_DIR))" && start=$$(date +%s) && \
      $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
      sed -n 's/^.*Verdict: //p' $(1).out | cut -c1-400; \
      echo "$(DESIGN) equiv $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
      exit $$status )
