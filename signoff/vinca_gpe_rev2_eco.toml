# ==========================================================================
# vinca_gpe_rev2_eco.toml    Sign-off of the release 1.3 ECO top
# ==========================================================================

include  = ["signoff/vinca_gpe.limits.toml", "signoff/vinca_gpe.power.toml"]
design   = "build/eco13/design.json"
patience = 4

[vars]
lane_views = "build/gpe_lane/final"

# The resynthesized release 1.3 sources, against which equivalence proves
# the ECO on the release 1.2 layout.
[files]
synth = "build/vinca_gpe_rev2_eco/synth/vinca_gpe.v"
def   = "build/vinca_gpe_rev2_eco/final/vinca_gpe.def"
gds   = "build/vinca_gpe_rev2_eco/final/vinca_gpe.gds"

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
# Frozen layout
# --------------------------------------------------------------------------

[frozen]
start  = "build/vinca_gpe_rev2/final/vinca_gpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_g28_flop1"]
reason = "release 1.3 is a metal-only change on the release 1.2 top: every cell, fill and tap keeps its master, place and orientation, and only wires and vias change. The spare flop spare_g28_flop1 becomes the STATUS[2] register and a sink of the clk_core leaf clknet_leaf_37_clk_core_leaf, the only change to the clock tree"

# --------------------------------------------------------------------------
# Release 1.3 targets and goals
# --------------------------------------------------------------------------

# From the ECO plan (design specification, section 11.6): spare cells
# only, and the 19 nets that the change touches.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 19

# Release 1.2's goals
[[goal]]
figure = "power_mw"
max    = 64.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.040

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
