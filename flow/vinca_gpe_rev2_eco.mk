# ==========================================================================
# vinca_gpe_rev2_eco.mk    Release 1.3 ECO top settings
# ==========================================================================

# The release 1.3 top is the release 1.2 final database with the STATUS[2]
# change made of spare cells and routed alone. Every other setting is the
# release 1.2 top's.
include flow/vinca_gpe_rev2.mk

LEVEL_ONLY += ECO_EDITS ECO_LAYERS ECO_REROUTE ECO_DETOURS EXTRACT_RUN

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

# Lane 6's free clock reads early against its gated clock at FF with
# sign-off's extraction. The pad net ahead of its BUFx12 is rerouted around
# a wall on M2-M4 between the two cell rows, which it has to pass at the
# wall's west end.
export ECO_REROUTE = clk_pad_lane6_free_net_3845
export ECO_DETOURS = 83.1 133.628 95.0 133.672

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The final stage's extraction is sign-off's own, which places a long
# wire's coupling at its far end and read hold at the calibration SRAMs up
# to 6.5 ps below the router's extractor (extraction-1).
export EXTRACT_RUN = $(EXTRACT_TOOL) -threads $(PNR_THREADS)
