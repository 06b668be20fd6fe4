# ==========================================================================
# tools.mk    Tool names and command lines
# ==========================================================================

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands. Settings that only this
# tool knows come from the hook files, which every stage sources if named.
PNR_TOOL     := laypnr
PNR_RUN       = $(PNR_TOOL) -exit -no_init -no_splash
PNR_HOOKS    := $(abspath tools/pnr_hooks.tcl)

# --------------------------------------------------------------------------
# Simulation and equivalence
# --------------------------------------------------------------------------

SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# The reference is the RTL in word cells without the scan outputs, which
# only the layout drives. The netlist is proved with scan held off and its
# registers free, because synthesis drops bits that equal others, with the
# synthesis stages as hints. Both files lie one folder below the job, which
# must be run from a real path.
empty        :=
space        := $(empty) $(empty)
comma        := ,
yaml_list     = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

EQUIV_REF_RUN = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) \
                $(addprefix --remove-port ,$(SCAN_OUTPUTS))
EQUIV_JOB     = printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(DESIGN)'" \
    "verilog_design2_top: '$(DESIGN)'" \
    "liberty_files: $(call yaml_list,$(LIB_FILES))" \
    "mode: settled" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: $(call yaml_list,$(EQUIV_CLOCKS))" \
    "control_rule: off" \
    "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(EQUIV_CONSTANTS)))}" \
    "ignored_cells: ['TAPCELL*']" \
    "hints: ['in/stages']" \
    "budget_wall_s: 900" \
    "threads: $(PNR_THREADS)"
EQUIV_RUN     = $(EQUIV_TOOL) --config job.yaml

# --------------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------------

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; \
                $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
