# ==========================================================================
# gpe_lane.toml    Lane partition sign-off configuration
# ==========================================================================

include  = "signoff/gpe_lane.limits.toml"
design   = "build/sources/gpe_lane.json"

# The lane is tested where it stands, by the top's bench, whose coverage
# build did not end within the 60 minutes of patience 3 on a shared
# machine.
patience = 6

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

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after the first placement"

# --------------------------------------------------------------------------
# Crossings between clk_core and clk_wg
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_wg_n"]
reason = "asynchronous waveform reset pin, synchronized on clk_wg and on clk_core_free"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.write_reset", "u_fifo.halted", "u_fifo.cleared"]
reason = "levels of the four-phase reset handshake between the FIFO's two sides"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
to     = ["u_fifo.pulse_data"]
reason = "FIFO words, read only behind the synchronized write pointer"
