# ==========================================================================
# vinca_gpe.toml    Top-level sign-off configuration
# ==========================================================================

include = "signoff/vinca_gpe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/vinca_gpe/synth/vinca_gpe.v"
def   = "build/vinca_gpe/final/vinca_gpe.def"
gds   = "build/vinca_gpe/final/vinca_gpe.gds"
