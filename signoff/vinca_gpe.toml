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
# at 50 um for each rail, in columns 50 um apart with one over the frame
# channel, VDD and VSS alternating 25 um apart along each column. Each bump
# feeds its M9 strap at nine points under the pad. The points are taken
# again whenever the outline changes.
[power]
sources.VDD = [
    ["M9",  32.280,  31.640], ["M9",  32.280,  33.640], ["M9",  32.280,  35.640], ["M9",  32.280,  37.640], ["M9",  32.280,  39.640], ["M9",  32.280,  41.640], ["M9",  32.280,  43.640], ["M9",  32.280,  45.640], ["M9",  32.280,  47.640],
    ["M9",  82.280,  31.640], ["M9",  82.280,  33.640], ["M9",  82.280,  35.640], ["M9",  82.280,  37.640], ["M9",  82.280,  39.640], ["M9",  82.280,  41.640], ["M9",  82.280,  43.640], ["M9",  82.280,  45.640], ["M9",  82.280,  47.640],
    ["M9", 132.280,  31.640], ["M9", 132.280,  33.640], ["M9", 132.280,  35.640], ["M9", 132.280,  37.640], ["M9", 132.280,  39.640], ["M9", 132.280,  41.640], ["M9", 132.280,  43.640], ["M9", 132.280,  45.640], ["M9", 132.280,  47.640],
    ["M9", 182.280,  31.640], ["M9", 182.280,  33.640], ["M9", 182.280,  35.640], ["M9", 182.280,  37.640], ["M9", 182.280,  39.640], ["M9", 182.280,  41.640], ["M9", 182.280,  43.640], ["M9", 182.280,  45.640], ["M9", 182.280,  47.640],
    ["M9", 232.280,  31.640], ["M9", 232.280,  33.640], ["M9", 232.280,  35.640], ["M9", 232.280,  37.640], ["M9", 232.280,  39.640], ["M9", 232.280,  41.640], ["M9", 232.280,  43.640], ["M9", 232.280,  45.640], ["M9", 232.280,  47.640],
    ["M9", 282.280,  31.640], ["M9", 282.280,  33.640], ["M9", 282.280,  35.640], ["M9", 282.280,  37.640], ["M9", 282.280,  39.640], ["M9", 282.280,  41.640], ["M9", 282.280,  43.640], ["M9", 282.280,  45.640], ["M9", 282.280,  47.640],
    ["M9", 332.280,  31.640], ["M9", 332.280,  33.640], ["M9", 332.280,  35.640], ["M9", 332.280,  37.640], ["M9", 332.280,  39.640], ["M9", 332.280,  41.640], ["M9", 332.280,  43.640], ["M9", 332.280,  45.640], ["M9", 332.280,  47.640],
    ["M9",  32.280,  81.640], ["M9",  32.280,  83.640], ["M9",  32.280,  85.640], ["M9",  32.280,  87.640], ["M9",  32.280,  89.640], ["M9",  32.280,  91.640], ["M9",  32.280,  93.640], ["M9",  32.280,  95.640], ["M9",  32.280,  97.640],
    ["M9",  82.280,  81.640], ["M9",  82.280,  83.640], ["M9",  82.280,  85.640], ["M9",  82.280,  87.640], ["M9",  82.280,  89.640], ["M9",  82.280,  91.640], ["M9",  82.280,  93.640], ["M9",  82.280,  95.640], ["M9",  82.280,  97.640],
    ["M9", 132.280,  81.640], ["M9", 132.280,  83.640], ["M9", 132.280,  85.640], ["M9", 132.280,  87.640], ["M9", 132.280,  89.640], ["M9", 132.280,  91.640], ["M9", 132.280,  93.640], ["M9", 132.280,  95.640], ["M9", 132.280,  97.640],
    ["M9", 182.280,  81.640], ["M9", 182.280,  83.640], ["M9", 182.280,  85.640], ["M9", 182.280,  87.640], ["M9", 182.280,  89.640], ["M9", 182.280,  91.640], ["M9", 182.280,  93.640], ["M9", 182.280,  95.640], ["M9", 182.280,  97.640],
    ["M9", 232.280,  81.640], ["M9", 232.280,  83.640], ["M9", 232.280,  85.640], ["M9", 232.280,  87.640], ["M9", 232.280,  89.640], ["M9", 232.280,  91.640], ["M9", 232.280,  93.640], ["M9", 232.280,  95.640], ["M9", 232.280,  97.640],
    ["M9", 282.280,  81.640], ["M9", 282.280,  83.640], ["M9", 282.280,  85.640], ["M9", 282.280,  87.640], ["M9", 282.280,  89.640], ["M9", 282.280,  91.640], ["M9", 282.280,  93.640], ["M9", 282.280,  95.640], ["M9", 282.280,  97.640],
    ["M9", 332.280,  81.640], ["M9", 332.280,  83.640], ["M9", 332.280,  85.640], ["M9", 332.280,  87.640], ["M9", 332.280,  89.640], ["M9", 332.280,  91.640], ["M9", 332.280,  93.640], ["M9", 332.280,  95.640], ["M9", 332.280,  97.640],
    ["M9",  32.280, 131.640], ["M9",  32.280, 133.640], ["M9",  32.280, 135.640], ["M9",  32.280, 137.640], ["M9",  32.280, 139.640], ["M9",  32.280, 141.640], ["M9",  32.280, 143.640], ["M9",  32.280, 145.640], ["M9",  32.280, 147.640],
    ["M9",  82.280, 131.640], ["M9",  82.280, 133.640], ["M9",  82.280, 135.640], ["M9",  82.280, 137.640], ["M9",  82.280, 139.640], ["M9",  82.280, 141.640], ["M9",  82.280, 143.640], ["M9",  82.280, 145.640], ["M9",  82.280, 147.640],
    ["M9", 132.280, 131.640], ["M9", 132.280, 133.640], ["M9", 132.280, 135.640], ["M9", 132.280, 137.640], ["M9", 132.280, 139.640], ["M9", 132.280, 141.640], ["M9", 132.280, 143.640], ["M9", 132.280, 145.640], ["M9", 132.280, 147.640],
    ["M9", 182.280, 131.640], ["M9", 182.280, 133.640], ["M9", 182.280, 135.640], ["M9", 182.280, 137.640], ["M9", 182.280, 139.640], ["M9", 182.280, 141.640], ["M9", 182.280, 143.640], ["M9", 182.280, 145.640], ["M9", 182.280, 147.640],
    ["M9", 232.280, 131.640], ["M9", 232.280, 133.640], ["M9", 232.280, 135.640], ["M9", 232.280, 137.640], ["M9", 232.280, 139.640], ["M9", 232.280, 141.640], ["M9", 232.280, 143.640], ["M9", 232.280, 145.640], ["M9", 232.280, 147.640],
    ["M9", 282.280, 131.640], ["M9", 282.280, 133.640], ["M9", 282.280, 135.640], ["M9", 282.280, 137.640], ["M9", 282.280, 139.640], ["M9", 282.280, 141.640], ["M9", 282.280, 143.640], ["M9", 282.280, 145.640], ["M9", 282.280, 147.640],
    ["M9", 332.280, 131.640], ["M9", 332.280, 133.640], ["M9", 332.280, 135.640], ["M9", 332.280, 137.640], ["M9", 332.280, 139.640], ["M9", 332.280, 141.640], ["M9", 332.280, 143.640], ["M9", 332.280, 145.640], ["M9", 332.280, 147.640],
]
sources.VSS = [
    ["M9",  29.080,   6.640], ["M9",  29.080,   8.640], ["M9",  29.080,  10.640], ["M9",  29.080,  12.640], ["M9",  29.080,  14.640], ["M9",  29.080,  16.640], ["M9",  29.080,  18.640], ["M9",  29.080,  20.640], ["M9",  29.080,  22.640],
    ["M9",  79.080,   6.640], ["M9",  79.080,   8.640], ["M9",  79.080,  10.640], ["M9",  79.080,  12.640], ["M9",  79.080,  14.640], ["M9",  79.080,  16.640], ["M9",  79.080,  18.640], ["M9",  79.080,  20.640], ["M9",  79.080,  22.640],
    ["M9", 129.080,   6.640], ["M9", 129.080,   8.640], ["M9", 129.080,  10.640], ["M9", 129.080,  12.640], ["M9", 129.080,  14.640], ["M9", 129.080,  16.640], ["M9", 129.080,  18.640], ["M9", 129.080,  20.640], ["M9", 129.080,  22.640],
    ["M9", 179.080,   6.640], ["M9", 179.080,   8.640], ["M9", 179.080,  10.640], ["M9", 179.080,  12.640], ["M9", 179.080,  14.640], ["M9", 179.080,  16.640], ["M9", 179.080,  18.640], ["M9", 179.080,  20.640], ["M9", 179.080,  22.640],
    ["M9", 229.080,   6.640], ["M9", 229.080,   8.640], ["M9", 229.080,  10.640], ["M9", 229.080,  12.640], ["M9", 229.080,  14.640], ["M9", 229.080,  16.640], ["M9", 229.080,  18.640], ["M9", 229.080,  20.640], ["M9", 229.080,  22.640],
    ["M9", 279.080,   6.640], ["M9", 279.080,   8.640], ["M9", 279.080,  10.640], ["M9", 279.080,  12.640], ["M9", 279.080,  14.640], ["M9", 279.080,  16.640], ["M9", 279.080,  18.640], ["M9", 279.080,  20.640], ["M9", 279.080,  22.640],
    ["M9", 329.080,   6.640], ["M9", 329.080,   8.640], ["M9", 329.080,  10.640], ["M9", 329.080,  12.640], ["M9", 329.080,  14.640], ["M9", 329.080,  16.640], ["M9", 329.080,  18.640], ["M9", 329.080,  20.640], ["M9", 329.080,  22.640],
    ["M9",  29.080,  56.640], ["M9",  29.080,  58.640], ["M9",  29.080,  60.640], ["M9",  29.080,  62.640], ["M9",  29.080,  64.640], ["M9",  29.080,  66.640], ["M9",  29.080,  68.640], ["M9",  29.080,  70.640], ["M9",  29.080,  72.640],
    ["M9",  79.080,  56.640], ["M9",  79.080,  58.640], ["M9",  79.080,  60.640], ["M9",  79.080,  62.640], ["M9",  79.080,  64.640], ["M9",  79.080,  66.640], ["M9",  79.080,  68.640], ["M9",  79.080,  70.640], ["M9",  79.080,  72.640],
    ["M9", 129.080,  56.640], ["M9", 129.080,  58.640], ["M9", 129.080,  60.640], ["M9", 129.080,  62.640], ["M9", 129.080,  64.640], ["M9", 129.080,  66.640], ["M9", 129.080,  68.640], ["M9", 129.080,  70.640], ["M9", 129.080,  72.640],
    ["M9", 179.080,  56.640], ["M9", 179.080,  58.640], ["M9", 179.080,  60.640], ["M9", 179.080,  62.640], ["M9", 179.080,  64.640], ["M9", 179.080,  66.640], ["M9", 179.080,  68.640], ["M9", 179.080,  70.640], ["M9", 179.080,  72.640],
    ["M9", 229.080,  56.640], ["M9", 229.080,  58.640], ["M9", 229.080,  60.640], ["M9", 229.080,  62.640], ["M9", 229.080,  64.640], ["M9", 229.080,  66.640], ["M9", 229.080,  68.640], ["M9", 229.080,  70.640], ["M9", 229.080,  72.640],
    ["M9", 279.080,  56.640], ["M9", 279.080,  58.640], ["M9", 279.080,  60.640], ["M9", 279.080,  62.640], ["M9", 279.080,  64.640], ["M9", 279.080,  66.640], ["M9", 279.080,  68.640], ["M9", 279.080,  70.640], ["M9", 279.080,  72.640],
    ["M9", 329.080,  56.640], ["M9", 329.080,  58.640], ["M9", 329.080,  60.640], ["M9", 329.080,  62.640], ["M9", 329.080,  64.640], ["M9", 329.080,  66.640], ["M9", 329.080,  68.640], ["M9", 329.080,  70.640], ["M9", 329.080,  72.640],
    ["M9",  29.080, 106.640], ["M9",  29.080, 108.640], ["M9",  29.080, 110.640], ["M9",  29.080, 112.640], ["M9",  29.080, 114.640], ["M9",  29.080, 116.640], ["M9",  29.080, 118.640], ["M9",  29.080, 120.640], ["M9",  29.080, 122.640],
    ["M9",  79.080, 106.640], ["M9",  79.080, 108.640], ["M9",  79.080, 110.640], ["M9",  79.080, 112.640], ["M9",  79.080, 114.640], ["M9",  79.080, 116.640], ["M9",  79.080, 118.640], ["M9",  79.080, 120.640], ["M9",  79.080, 122.640],
    ["M9", 129.080, 106.640], ["M9", 129.080, 108.640], ["M9", 129.080, 110.640], ["M9", 129.080, 112.640], ["M9", 129.080, 114.640], ["M9", 129.080, 116.640], ["M9", 129.080, 118.640], ["M9", 129.080, 120.640], ["M9", 129.080, 122.640],
    ["M9", 179.080, 106.640], ["M9", 179.080, 108.640], ["M9", 179.080, 110.640], ["M9", 179.080, 112.640], ["M9", 179.080, 114.640], ["M9", 179.080, 116.640], ["M9", 179.080, 118.640], ["M9", 179.080, 120.640], ["M9", 179.080, 122.640],
    ["M9", 229.080, 106.640], ["M9", 229.080, 108.640], ["M9", 229.080, 110.640], ["M9", 229.080, 112.640], ["M9", 229.080, 114.640], ["M9", 229.080, 116.640], ["M9", 229.080, 118.640], ["M9", 229.080, 120.640], ["M9", 229.080, 122.640],
    ["M9", 279.080, 106.640], ["M9", 279.080, 108.640], ["M9", 279.080, 110.640], ["M9", 279.080, 112.640], ["M9", 279.080, 114.640], ["M9", 279.080, 116.640], ["M9", 279.080, 118.640], ["M9", 279.080, 120.640], ["M9", 279.080, 122.640],
    ["M9", 329.080, 106.640], ["M9", 329.080, 108.640], ["M9", 329.080, 110.640], ["M9", 329.080, 112.640], ["M9", 329.080, 114.640], ["M9", 329.080, 116.640], ["M9", 329.080, 118.640], ["M9", 329.080, 120.640], ["M9", 329.080, 122.640],
    ["M9",  29.080, 156.640], ["M9",  29.080, 158.640], ["M9",  29.080, 160.640], ["M9",  29.080, 162.640], ["M9",  29.080, 164.640], ["M9",  29.080, 166.640], ["M9",  29.080, 168.640], ["M9",  29.080, 170.640], ["M9",  29.080, 172.640],
    ["M9",  79.080, 156.640], ["M9",  79.080, 158.640], ["M9",  79.080, 160.640], ["M9",  79.080, 162.640], ["M9",  79.080, 164.640], ["M9",  79.080, 166.640], ["M9",  79.080, 168.640], ["M9",  79.080, 170.640], ["M9",  79.080, 172.640],
    ["M9", 129.080, 156.640], ["M9", 129.080, 158.640], ["M9", 129.080, 160.640], ["M9", 129.080, 162.640], ["M9", 129.080, 164.640], ["M9", 129.080, 166.640], ["M9", 129.080, 168.640], ["M9", 129.080, 170.640], ["M9", 129.080, 172.640],
    ["M9", 179.080, 156.640], ["M9", 179.080, 158.640], ["M9", 179.080, 160.640], ["M9", 179.080, 162.640], ["M9", 179.080, 164.640], ["M9", 179.080, 166.640], ["M9", 179.080, 168.640], ["M9", 179.080, 170.640], ["M9", 179.080, 172.640],
    ["M9", 229.080, 156.640], ["M9", 229.080, 158.640], ["M9", 229.080, 160.640], ["M9", 229.080, 162.640], ["M9", 229.080, 164.640], ["M9", 229.080, 166.640], ["M9", 229.080, 168.640], ["M9", 229.080, 170.640], ["M9", 229.080, 172.640],
    ["M9", 279.080, 156.640], ["M9", 279.080, 158.640], ["M9", 279.080, 160.640], ["M9", 279.080, 162.640], ["M9", 279.080, 164.640], ["M9", 279.080, 166.640], ["M9", 279.080, 168.640], ["M9", 279.080, 170.640], ["M9", 279.080, 172.640],
    ["M9", 329.080, 156.640], ["M9", 329.080, 158.640], ["M9", 329.080, 160.640], ["M9", 329.080, 162.640], ["M9", 329.080, 164.640], ["M9", 329.080, 166.640], ["M9", 329.080, 168.640], ["M9", 329.080, 170.640], ["M9", 329.080, 172.640],
]
