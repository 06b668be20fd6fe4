# ==========================================================================
# vinca_gpe_eco.toml    Sign-off of the release 1.1 ECO on the top
# ==========================================================================

include  = ["signoff/vinca_gpe.limits.toml", "signoff/vinca_gpe.power.toml"]
design   = "build/eco/design.json"
patience = 4

[vars]
lane_views = "build/gpe_lane/final"

# The resynthesized patched RTL, against which equivalence proves the ECO.
[files]
synth = "build/vinca_gpe_eco/synth/vinca_gpe.v"
def   = "build/vinca_gpe_eco/final/vinca_gpe.def"
gds   = "build/vinca_gpe_eco/final/vinca_gpe.gds"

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
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after the first placement"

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
start  = "build/vinca_gpe/final/vinca_gpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_38584_", "_38586_", "u_cfg.write_error$_DFFE_PP_", "u_cfg.read_error$_DFFE_PP_"]
reason = "release 1.1 changes two AXI response bits by an ECO on the released top, whose ports, pins, cell places and clock tree stay as released. The change removes the tie cells _38584_ and _38586_, which held axi_bresp[1] and axi_rresp[1] at 0, and adds the response flags write_error and read_error, two clk_cfg registers that join the tree's leaf of the other configuration registers"

# --------------------------------------------------------------------------
# ECO targets
# --------------------------------------------------------------------------

# From the patched netlist's cones: 71 cells (two registers and 69 gates)
# on 71 new nets, joined to 53 released nets and the two response ports,
# with the two tie cells removed. Hold repair may add 20% of the cone
# (15 buffers, each splitting one net), and the router may rip up one
# neighbour for each net that it routes again.
[[goal]]
figure = "cells_added"
max    = 86

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 314
