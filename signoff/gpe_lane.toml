# ==========================================================================
# gpe_lane.toml    Lane partition sign-off configuration
# ==========================================================================

include = "signoff/gpe_lane.limits.toml"
design  = "designs/gpe_lane.json"

[files]
synth = "build/gpe_lane/synth/gpe_lane.v"
def   = "build/gpe_lane/final/gpe_lane.def"
gds   = "build/gpe_lane/final/gpe_lane.gds"
