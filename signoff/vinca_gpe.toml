# ==========================================================================
# vinca_gpe.toml    Top-level sign-off configuration
# ==========================================================================

include  = ["signoff/vinca_gpe.limits.toml", "signoff/vinca_gpe.power.toml"]
design   = "build/sources/design.json"

# The top's bench, coverage and gate simulation builds of the release 1.4
# bench each compile for about an hour, past the 60 minutes of patience 3.
patience = 6

[vars]
lane_views = "build/gpe_lane/final"

[files]
synth = "build/vinca_gpe/synth/vinca_gpe.v"
def   = "build/vinca_gpe/final/vinca_gpe.def"
gds   = "build/vinca_gpe/final/vinca_gpe.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vinca_gpe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vinca_gpe.shift.sdc"]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# In func the scan ports keep the shift budget's 30% of their chain's clock.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan, stitched after the first placement and ordered again behind the clock tree"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The kit's own model of this register file has the wrong ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The routed lane's views. An early run can take those of the placed lane
# instead, with -D lane_views=build/gpe_lane/views once all three exist.
[[macro]]
name = "gpe_lane"
lef  = "$lane_views/gpe_lane.lef"
gds  = "build/gpe_lane/final/gpe_lane.gds"
lib  = { slow = "$lane_views/gpe_lane_slow.lib", typical = "$lane_views/gpe_lane_typical.lib", fast = "$lane_views/gpe_lane_fast.lib" }

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "an access answers OKAY (0) or SLVERR (2), so bit 0 of either response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are whole 32-bit words, so the byte offset is not decoded"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_wg*_n"]
reason = "asynchronous waveform reset pins, passed straight to their lanes, whose own sign-off checks the synchronizers on clk_wg and clk_core_free"

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# The goals of release 1.2, which this layout keeps. The release 1.3 top
# read 4,292.0 um2, 64.430 mW, +118.3 ps setup at SS and +12.0 ps hold at
# FF.
[[goal]]
figure = "cell_area_um2"
max    = 4550

[[goal]]
figure = "power_mw"
max    = 64.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.040

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
