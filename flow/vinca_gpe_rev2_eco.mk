# ==========================================================================
# vinca_gpe_rev2_eco.mk    Release 1.3 ECO top settings
# ==========================================================================

# The release 1.3 top is the release 1.2 final database with the STATUS[2]
# change made of spare cells and routed alone. Every other setting is the
# release 1.2 top's.
include flow/vinca_gpe_rev2.mk

LEVEL_ONLY += ECO_EDITS ECO_LAYERS EXTRACT_RUN

export DESIGN_JSON = build/eco13/design.json

# --------------------------------------------------------------------------
# Change
# --------------------------------------------------------------------------

# Spare pins and the nets that they join (design specification, section
# 11.1).
export ECO_EDITS   = flow/vinca_gpe_rev2_eco.edits.tsv

# The touched nets are routed on the layers that their old wires used, so
# that M5 and above keep their masks (section 11.6). Routed up to M5, the
# first route left M6 where the same-frame net lost its old wire.
export ECO_LAYERS  = M2-M4

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The final stage's extraction is sign-off's own, which places a long
# wire's coupling at its far end and read hold at the calibration SRAMs up
# to 6.5 ps below the router's extractor (extraction-1).
export EXTRACT_RUN = $(EXTRACT_TOOL) -threads $(PNR_THREADS)
