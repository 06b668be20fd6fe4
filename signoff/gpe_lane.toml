# ==========================================================================
# gpe_lane.toml    Lane partition sign-off configuration
# ==========================================================================

include = "signoff/gpe_lane.limits.toml"
design  = "designs/gpe_lane.json"

[files]
synth = "build/gpe_lane/synth/gpe_lane.v"
def   = "build/gpe_lane/final/gpe_lane.def"
gds   = "build/gpe_lane/final/gpe_lane.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gpe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpe_lane.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets from the top's cycle plan
# --------------------------------------------------------------------------

[[timing.port]]
name     = ["req_*", "release_*", "rst_core_n"]
modes    = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name     = ["frame_rdata"]
modes    = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name      = ["wb_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["credit_return", "pulse_dropped", "wg_in_reset"]
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["need_clock"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["pulse_*"]
modes     = ["func"]
input_ns  = [0.0, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
