# ==========================================================================
# vinca_gpe.toml    Top-level sign-off configuration
# ==========================================================================

include  = "signoff/vinca_gpe.limits.toml"
design   = "design.json"
patience = 4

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
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI access answers OKAY, unmapped addresses included"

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
# Power
# --------------------------------------------------------------------------

# The bump plan of the power grid stage for the current outline: 16 um bumps
# at 50 um for each rail, VSS offset by half a pitch both ways, one VDD
# column over the frame channel. Each bump feeds its M9 strap at nine points
# under the pad. The points are taken again whenever the outline changes.
[power]
sources.VDD = [
    ["M9",  32.280,  17.000], ["M9",  32.280,  19.000], ["M9",  32.280,  21.000], ["M9",  32.280,  23.000], ["M9",  32.280,  25.000], ["M9",  32.280,  27.000], ["M9",  32.280,  29.000], ["M9",  32.280,  31.000], ["M9",  32.280,  33.000],
    ["M9",  82.280,  17.000], ["M9",  82.280,  19.000], ["M9",  82.280,  21.000], ["M9",  82.280,  23.000], ["M9",  82.280,  25.000], ["M9",  82.280,  27.000], ["M9",  82.280,  29.000], ["M9",  82.280,  31.000], ["M9",  82.280,  33.000],
    ["M9", 132.280,  17.000], ["M9", 132.280,  19.000], ["M9", 132.280,  21.000], ["M9", 132.280,  23.000], ["M9", 132.280,  25.000], ["M9", 132.280,  27.000], ["M9", 132.280,  29.000], ["M9", 132.280,  31.000], ["M9", 132.280,  33.000],
    ["M9", 182.280,  17.000], ["M9", 182.280,  19.000], ["M9", 182.280,  21.000], ["M9", 182.280,  23.000], ["M9", 182.280,  25.000], ["M9", 182.280,  27.000], ["M9", 182.280,  29.000], ["M9", 182.280,  31.000], ["M9", 182.280,  33.000],
    ["M9", 232.280,  17.000], ["M9", 232.280,  19.000], ["M9", 232.280,  21.000], ["M9", 232.280,  23.000], ["M9", 232.280,  25.000], ["M9", 232.280,  27.000], ["M9", 232.280,  29.000], ["M9", 232.280,  31.000], ["M9", 232.280,  33.000],
    ["M9", 282.280,  17.000], ["M9", 282.280,  19.000], ["M9", 282.280,  21.000], ["M9", 282.280,  23.000], ["M9", 282.280,  25.000], ["M9", 282.280,  27.000], ["M9", 282.280,  29.000], ["M9", 282.280,  31.000], ["M9", 282.280,  33.000],
    ["M9", 332.280,  17.000], ["M9", 332.280,  19.000], ["M9", 332.280,  21.000], ["M9", 332.280,  23.000], ["M9", 332.280,  25.000], ["M9", 332.280,  27.000], ["M9", 332.280,  29.000], ["M9", 332.280,  31.000], ["M9", 332.280,  33.000],
    ["M9",  32.280,  67.000], ["M9",  32.280,  69.000], ["M9",  32.280,  71.000], ["M9",  32.280,  73.000], ["M9",  32.280,  75.000], ["M9",  32.280,  77.000], ["M9",  32.280,  79.000], ["M9",  32.280,  81.000], ["M9",  32.280,  83.000],
    ["M9",  82.280,  67.000], ["M9",  82.280,  69.000], ["M9",  82.280,  71.000], ["M9",  82.280,  73.000], ["M9",  82.280,  75.000], ["M9",  82.280,  77.000], ["M9",  82.280,  79.000], ["M9",  82.280,  81.000], ["M9",  82.280,  83.000],
    ["M9", 132.280,  67.000], ["M9", 132.280,  69.000], ["M9", 132.280,  71.000], ["M9", 132.280,  73.000], ["M9", 132.280,  75.000], ["M9", 132.280,  77.000], ["M9", 132.280,  79.000], ["M9", 132.280,  81.000], ["M9", 132.280,  83.000],
    ["M9", 182.280,  67.000], ["M9", 182.280,  69.000], ["M9", 182.280,  71.000], ["M9", 182.280,  73.000], ["M9", 182.280,  75.000], ["M9", 182.280,  77.000], ["M9", 182.280,  79.000], ["M9", 182.280,  81.000], ["M9", 182.280,  83.000],
    ["M9", 232.280,  67.000], ["M9", 232.280,  69.000], ["M9", 232.280,  71.000], ["M9", 232.280,  73.000], ["M9", 232.280,  75.000], ["M9", 232.280,  77.000], ["M9", 232.280,  79.000], ["M9", 232.280,  81.000], ["M9", 232.280,  83.000],
    ["M9", 282.280,  67.000], ["M9", 282.280,  69.000], ["M9", 282.280,  71.000], ["M9", 282.280,  73.000], ["M9", 282.280,  75.000], ["M9", 282.280,  77.000], ["M9", 282.280,  79.000], ["M9", 282.280,  81.000], ["M9", 282.280,  83.000],
    ["M9", 332.280,  67.000], ["M9", 332.280,  69.000], ["M9", 332.280,  71.000], ["M9", 332.280,  73.000], ["M9", 332.280,  75.000], ["M9", 332.280,  77.000], ["M9", 332.280,  79.000], ["M9", 332.280,  81.000], ["M9", 332.280,  83.000],
    ["M9",  32.280, 117.000], ["M9",  32.280, 119.000], ["M9",  32.280, 121.000], ["M9",  32.280, 123.000], ["M9",  32.280, 125.000], ["M9",  32.280, 127.000], ["M9",  32.280, 129.000], ["M9",  32.280, 131.000], ["M9",  32.280, 133.000],
    ["M9",  82.280, 117.000], ["M9",  82.280, 119.000], ["M9",  82.280, 121.000], ["M9",  82.280, 123.000], ["M9",  82.280, 125.000], ["M9",  82.280, 127.000], ["M9",  82.280, 129.000], ["M9",  82.280, 131.000], ["M9",  82.280, 133.000],
    ["M9", 132.280, 117.000], ["M9", 132.280, 119.000], ["M9", 132.280, 121.000], ["M9", 132.280, 123.000], ["M9", 132.280, 125.000], ["M9", 132.280, 127.000], ["M9", 132.280, 129.000], ["M9", 132.280, 131.000], ["M9", 132.280, 133.000],
    ["M9", 182.280, 117.000], ["M9", 182.280, 119.000], ["M9", 182.280, 121.000], ["M9", 182.280, 123.000], ["M9", 182.280, 125.000], ["M9", 182.280, 127.000], ["M9", 182.280, 129.000], ["M9", 182.280, 131.000], ["M9", 182.280, 133.000],
    ["M9", 232.280, 117.000], ["M9", 232.280, 119.000], ["M9", 232.280, 121.000], ["M9", 232.280, 123.000], ["M9", 232.280, 125.000], ["M9", 232.280, 127.000], ["M9", 232.280, 129.000], ["M9", 232.280, 131.000], ["M9", 232.280, 133.000],
    ["M9", 282.280, 117.000], ["M9", 282.280, 119.000], ["M9", 282.280, 121.000], ["M9", 282.280, 123.000], ["M9", 282.280, 125.000], ["M9", 282.280, 127.000], ["M9", 282.280, 129.000], ["M9", 282.280, 131.000], ["M9", 282.280, 133.000],
    ["M9", 332.280, 117.000], ["M9", 332.280, 119.000], ["M9", 332.280, 121.000], ["M9", 332.280, 123.000], ["M9", 332.280, 125.000], ["M9", 332.280, 127.000], ["M9", 332.280, 129.000], ["M9", 332.280, 131.000], ["M9", 332.280, 133.000],
]
sources.VSS = [
    ["M9",  54.080,  42.000], ["M9",  54.080,  44.000], ["M9",  54.080,  46.000], ["M9",  54.080,  48.000], ["M9",  54.080,  50.000], ["M9",  54.080,  52.000], ["M9",  54.080,  54.000], ["M9",  54.080,  56.000], ["M9",  54.080,  58.000],
    ["M9", 104.080,  42.000], ["M9", 104.080,  44.000], ["M9", 104.080,  46.000], ["M9", 104.080,  48.000], ["M9", 104.080,  50.000], ["M9", 104.080,  52.000], ["M9", 104.080,  54.000], ["M9", 104.080,  56.000], ["M9", 104.080,  58.000],
    ["M9", 154.080,  42.000], ["M9", 154.080,  44.000], ["M9", 154.080,  46.000], ["M9", 154.080,  48.000], ["M9", 154.080,  50.000], ["M9", 154.080,  52.000], ["M9", 154.080,  54.000], ["M9", 154.080,  56.000], ["M9", 154.080,  58.000],
    ["M9", 204.080,  42.000], ["M9", 204.080,  44.000], ["M9", 204.080,  46.000], ["M9", 204.080,  48.000], ["M9", 204.080,  50.000], ["M9", 204.080,  52.000], ["M9", 204.080,  54.000], ["M9", 204.080,  56.000], ["M9", 204.080,  58.000],
    ["M9", 254.080,  42.000], ["M9", 254.080,  44.000], ["M9", 254.080,  46.000], ["M9", 254.080,  48.000], ["M9", 254.080,  50.000], ["M9", 254.080,  52.000], ["M9", 254.080,  54.000], ["M9", 254.080,  56.000], ["M9", 254.080,  58.000],
    ["M9", 304.080,  42.000], ["M9", 304.080,  44.000], ["M9", 304.080,  46.000], ["M9", 304.080,  48.000], ["M9", 304.080,  50.000], ["M9", 304.080,  52.000], ["M9", 304.080,  54.000], ["M9", 304.080,  56.000], ["M9", 304.080,  58.000],
    ["M9",  54.080,  92.000], ["M9",  54.080,  94.000], ["M9",  54.080,  96.000], ["M9",  54.080,  98.000], ["M9",  54.080, 100.000], ["M9",  54.080, 102.000], ["M9",  54.080, 104.000], ["M9",  54.080, 106.000], ["M9",  54.080, 108.000],
    ["M9", 104.080,  92.000], ["M9", 104.080,  94.000], ["M9", 104.080,  96.000], ["M9", 104.080,  98.000], ["M9", 104.080, 100.000], ["M9", 104.080, 102.000], ["M9", 104.080, 104.000], ["M9", 104.080, 106.000], ["M9", 104.080, 108.000],
    ["M9", 154.080,  92.000], ["M9", 154.080,  94.000], ["M9", 154.080,  96.000], ["M9", 154.080,  98.000], ["M9", 154.080, 100.000], ["M9", 154.080, 102.000], ["M9", 154.080, 104.000], ["M9", 154.080, 106.000], ["M9", 154.080, 108.000],
    ["M9", 204.080,  92.000], ["M9", 204.080,  94.000], ["M9", 204.080,  96.000], ["M9", 204.080,  98.000], ["M9", 204.080, 100.000], ["M9", 204.080, 102.000], ["M9", 204.080, 104.000], ["M9", 204.080, 106.000], ["M9", 204.080, 108.000],
    ["M9", 254.080,  92.000], ["M9", 254.080,  94.000], ["M9", 254.080,  96.000], ["M9", 254.080,  98.000], ["M9", 254.080, 100.000], ["M9", 254.080, 102.000], ["M9", 254.080, 104.000], ["M9", 254.080, 106.000], ["M9", 254.080, 108.000],
    ["M9", 304.080,  92.000], ["M9", 304.080,  94.000], ["M9", 304.080,  96.000], ["M9", 304.080,  98.000], ["M9", 304.080, 100.000], ["M9", 304.080, 102.000], ["M9", 304.080, 104.000], ["M9", 304.080, 106.000], ["M9", 304.080, 108.000],
    ["M9",  54.080, 142.000], ["M9",  54.080, 144.000], ["M9",  54.080, 146.000], ["M9",  54.080, 148.000], ["M9",  54.080, 150.000], ["M9",  54.080, 152.000], ["M9",  54.080, 154.000], ["M9",  54.080, 156.000], ["M9",  54.080, 158.000],
    ["M9", 104.080, 142.000], ["M9", 104.080, 144.000], ["M9", 104.080, 146.000], ["M9", 104.080, 148.000], ["M9", 104.080, 150.000], ["M9", 104.080, 152.000], ["M9", 104.080, 154.000], ["M9", 104.080, 156.000], ["M9", 104.080, 158.000],
    ["M9", 154.080, 142.000], ["M9", 154.080, 144.000], ["M9", 154.080, 146.000], ["M9", 154.080, 148.000], ["M9", 154.080, 150.000], ["M9", 154.080, 152.000], ["M9", 154.080, 154.000], ["M9", 154.080, 156.000], ["M9", 154.080, 158.000],
    ["M9", 204.080, 142.000], ["M9", 204.080, 144.000], ["M9", 204.080, 146.000], ["M9", 204.080, 148.000], ["M9", 204.080, 150.000], ["M9", 204.080, 152.000], ["M9", 204.080, 154.000], ["M9", 204.080, 156.000], ["M9", 204.080, 158.000],
    ["M9", 254.080, 142.000], ["M9", 254.080, 144.000], ["M9", 254.080, 146.000], ["M9", 254.080, 148.000], ["M9", 254.080, 150.000], ["M9", 254.080, 152.000], ["M9", 254.080, 154.000], ["M9", 254.080, 156.000], ["M9", 254.080, 158.000],
    ["M9", 304.080, 142.000], ["M9", 304.080, 144.000], ["M9", 304.080, 146.000], ["M9", 304.080, 148.000], ["M9", 304.080, 150.000], ["M9", 304.080, 152.000], ["M9", 304.080, 154.000], ["M9", 304.080, 156.000], ["M9", 304.080, 158.000],
]
