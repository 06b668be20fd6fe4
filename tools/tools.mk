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

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# Sign-off's own extractor, which a level's final stage may run on its DEF
# (flow/extract.tcl)
EXTRACT_TOOL := openroad -no_splash -no_init -exit

# --------------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------------

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; \
                $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
