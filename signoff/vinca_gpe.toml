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
scheme = "reset"
from   = ["rst_wg*_n"]
reason = "asynchronous waveform reset pins, synchronized inside their lanes"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Each rail has 16 um bumps at a 50 um pitch in rows at y = 35.5, 85.5 and
# 135.5 um, with VSS 25 um east of VDD, so that a VDD and a VSS column lie
# over the frame SRAMs. A bump feeds the two M9 straps of its rail under it,
# each at five points across the pad. The points follow the top grid's M9
# straps (offset 3.0 um, pitch 12.5 um from the core edge at 1.08 um).
[power]
sources.VDD = [
    ["M9",   4.88,  27.5], ["M9",   4.88,  31.5], ["M9",   4.88,  35.5], ["M9",   4.88,  39.5], ["M9",   4.88,  43.5],
    ["M9",  17.38,  27.5], ["M9",  17.38,  31.5], ["M9",  17.38,  35.5], ["M9",  17.38,  39.5], ["M9",  17.38,  43.5],
    ["M9",  54.88,  27.5], ["M9",  54.88,  31.5], ["M9",  54.88,  35.5], ["M9",  54.88,  39.5], ["M9",  54.88,  43.5],
    ["M9",  67.38,  27.5], ["M9",  67.38,  31.5], ["M9",  67.38,  35.5], ["M9",  67.38,  39.5], ["M9",  67.38,  43.5],
    ["M9", 104.88,  27.5], ["M9", 104.88,  31.5], ["M9", 104.88,  35.5], ["M9", 104.88,  39.5], ["M9", 104.88,  43.5],
    ["M9", 117.38,  27.5], ["M9", 117.38,  31.5], ["M9", 117.38,  35.5], ["M9", 117.38,  39.5], ["M9", 117.38,  43.5],
    ["M9", 154.88,  27.5], ["M9", 154.88,  31.5], ["M9", 154.88,  35.5], ["M9", 154.88,  39.5], ["M9", 154.88,  43.5],
    ["M9", 167.38,  27.5], ["M9", 167.38,  31.5], ["M9", 167.38,  35.5], ["M9", 167.38,  39.5], ["M9", 167.38,  43.5],
    ["M9", 204.88,  27.5], ["M9", 204.88,  31.5], ["M9", 204.88,  35.5], ["M9", 204.88,  39.5], ["M9", 204.88,  43.5],
    ["M9", 217.38,  27.5], ["M9", 217.38,  31.5], ["M9", 217.38,  35.5], ["M9", 217.38,  39.5], ["M9", 217.38,  43.5],
    ["M9", 254.88,  27.5], ["M9", 254.88,  31.5], ["M9", 254.88,  35.5], ["M9", 254.88,  39.5], ["M9", 254.88,  43.5],
    ["M9", 267.38,  27.5], ["M9", 267.38,  31.5], ["M9", 267.38,  35.5], ["M9", 267.38,  39.5], ["M9", 267.38,  43.5],
    ["M9", 304.88,  27.5], ["M9", 304.88,  31.5], ["M9", 304.88,  35.5], ["M9", 304.88,  39.5], ["M9", 304.88,  43.5],
    ["M9", 317.38,  27.5], ["M9", 317.38,  31.5], ["M9", 317.38,  35.5], ["M9", 317.38,  39.5], ["M9", 317.38,  43.5],
    ["M9",   4.88,  77.5], ["M9",   4.88,  81.5], ["M9",   4.88,  85.5], ["M9",   4.88,  89.5], ["M9",   4.88,  93.5],
    ["M9",  17.38,  77.5], ["M9",  17.38,  81.5], ["M9",  17.38,  85.5], ["M9",  17.38,  89.5], ["M9",  17.38,  93.5],
    ["M9",  54.88,  77.5], ["M9",  54.88,  81.5], ["M9",  54.88,  85.5], ["M9",  54.88,  89.5], ["M9",  54.88,  93.5],
    ["M9",  67.38,  77.5], ["M9",  67.38,  81.5], ["M9",  67.38,  85.5], ["M9",  67.38,  89.5], ["M9",  67.38,  93.5],
    ["M9", 104.88,  77.5], ["M9", 104.88,  81.5], ["M9", 104.88,  85.5], ["M9", 104.88,  89.5], ["M9", 104.88,  93.5],
    ["M9", 117.38,  77.5], ["M9", 117.38,  81.5], ["M9", 117.38,  85.5], ["M9", 117.38,  89.5], ["M9", 117.38,  93.5],
    ["M9", 154.88,  77.5], ["M9", 154.88,  81.5], ["M9", 154.88,  85.5], ["M9", 154.88,  89.5], ["M9", 154.88,  93.5],
    ["M9", 167.38,  77.5], ["M9", 167.38,  81.5], ["M9", 167.38,  85.5], ["M9", 167.38,  89.5], ["M9", 167.38,  93.5],
    ["M9", 204.88,  77.5], ["M9", 204.88,  81.5], ["M9", 204.88,  85.5], ["M9", 204.88,  89.5], ["M9", 204.88,  93.5],
    ["M9", 217.38,  77.5], ["M9", 217.38,  81.5], ["M9", 217.38,  85.5], ["M9", 217.38,  89.5], ["M9", 217.38,  93.5],
    ["M9", 254.88,  77.5], ["M9", 254.88,  81.5], ["M9", 254.88,  85.5], ["M9", 254.88,  89.5], ["M9", 254.88,  93.5],
    ["M9", 267.38,  77.5], ["M9", 267.38,  81.5], ["M9", 267.38,  85.5], ["M9", 267.38,  89.5], ["M9", 267.38,  93.5],
    ["M9", 304.88,  77.5], ["M9", 304.88,  81.5], ["M9", 304.88,  85.5], ["M9", 304.88,  89.5], ["M9", 304.88,  93.5],
    ["M9", 317.38,  77.5], ["M9", 317.38,  81.5], ["M9", 317.38,  85.5], ["M9", 317.38,  89.5], ["M9", 317.38,  93.5],
    ["M9",   4.88, 127.5], ["M9",   4.88, 131.5], ["M9",   4.88, 135.5], ["M9",   4.88, 139.5], ["M9",   4.88, 143.5],
    ["M9",  17.38, 127.5], ["M9",  17.38, 131.5], ["M9",  17.38, 135.5], ["M9",  17.38, 139.5], ["M9",  17.38, 143.5],
    ["M9",  54.88, 127.5], ["M9",  54.88, 131.5], ["M9",  54.88, 135.5], ["M9",  54.88, 139.5], ["M9",  54.88, 143.5],
    ["M9",  67.38, 127.5], ["M9",  67.38, 131.5], ["M9",  67.38, 135.5], ["M9",  67.38, 139.5], ["M9",  67.38, 143.5],
    ["M9", 104.88, 127.5], ["M9", 104.88, 131.5], ["M9", 104.88, 135.5], ["M9", 104.88, 139.5], ["M9", 104.88, 143.5],
    ["M9", 117.38, 127.5], ["M9", 117.38, 131.5], ["M9", 117.38, 135.5], ["M9", 117.38, 139.5], ["M9", 117.38, 143.5],
    ["M9", 154.88, 127.5], ["M9", 154.88, 131.5], ["M9", 154.88, 135.5], ["M9", 154.88, 139.5], ["M9", 154.88, 143.5],
    ["M9", 167.38, 127.5], ["M9", 167.38, 131.5], ["M9", 167.38, 135.5], ["M9", 167.38, 139.5], ["M9", 167.38, 143.5],
    ["M9", 204.88, 127.5], ["M9", 204.88, 131.5], ["M9", 204.88, 135.5], ["M9", 204.88, 139.5], ["M9", 204.88, 143.5],
    ["M9", 217.38, 127.5], ["M9", 217.38, 131.5], ["M9", 217.38, 135.5], ["M9", 217.38, 139.5], ["M9", 217.38, 143.5],
    ["M9", 254.88, 127.5], ["M9", 254.88, 131.5], ["M9", 254.88, 135.5], ["M9", 254.88, 139.5], ["M9", 254.88, 143.5],
    ["M9", 267.38, 127.5], ["M9", 267.38, 131.5], ["M9", 267.38, 135.5], ["M9", 267.38, 139.5], ["M9", 267.38, 143.5],
    ["M9", 304.88, 127.5], ["M9", 304.88, 131.5], ["M9", 304.88, 135.5], ["M9", 304.88, 139.5], ["M9", 304.88, 143.5],
    ["M9", 317.38, 127.5], ["M9", 317.38, 131.5], ["M9", 317.38, 135.5], ["M9", 317.38, 139.5], ["M9", 317.38, 143.5],
]
sources.VSS = [
    ["M9",  33.08,  27.5], ["M9",  33.08,  31.5], ["M9",  33.08,  35.5], ["M9",  33.08,  39.5], ["M9",  33.08,  43.5],
    ["M9",  45.58,  27.5], ["M9",  45.58,  31.5], ["M9",  45.58,  35.5], ["M9",  45.58,  39.5], ["M9",  45.58,  43.5],
    ["M9",  83.08,  27.5], ["M9",  83.08,  31.5], ["M9",  83.08,  35.5], ["M9",  83.08,  39.5], ["M9",  83.08,  43.5],
    ["M9",  95.58,  27.5], ["M9",  95.58,  31.5], ["M9",  95.58,  35.5], ["M9",  95.58,  39.5], ["M9",  95.58,  43.5],
    ["M9", 133.08,  27.5], ["M9", 133.08,  31.5], ["M9", 133.08,  35.5], ["M9", 133.08,  39.5], ["M9", 133.08,  43.5],
    ["M9", 145.58,  27.5], ["M9", 145.58,  31.5], ["M9", 145.58,  35.5], ["M9", 145.58,  39.5], ["M9", 145.58,  43.5],
    ["M9", 183.08,  27.5], ["M9", 183.08,  31.5], ["M9", 183.08,  35.5], ["M9", 183.08,  39.5], ["M9", 183.08,  43.5],
    ["M9", 195.58,  27.5], ["M9", 195.58,  31.5], ["M9", 195.58,  35.5], ["M9", 195.58,  39.5], ["M9", 195.58,  43.5],
    ["M9", 233.08,  27.5], ["M9", 233.08,  31.5], ["M9", 233.08,  35.5], ["M9", 233.08,  39.5], ["M9", 233.08,  43.5],
    ["M9", 245.58,  27.5], ["M9", 245.58,  31.5], ["M9", 245.58,  35.5], ["M9", 245.58,  39.5], ["M9", 245.58,  43.5],
    ["M9", 283.08,  27.5], ["M9", 283.08,  31.5], ["M9", 283.08,  35.5], ["M9", 283.08,  39.5], ["M9", 283.08,  43.5],
    ["M9", 295.58,  27.5], ["M9", 295.58,  31.5], ["M9", 295.58,  35.5], ["M9", 295.58,  39.5], ["M9", 295.58,  43.5],
    ["M9", 333.08,  27.5], ["M9", 333.08,  31.5], ["M9", 333.08,  35.5], ["M9", 333.08,  39.5], ["M9", 333.08,  43.5],
    ["M9",  33.08,  77.5], ["M9",  33.08,  81.5], ["M9",  33.08,  85.5], ["M9",  33.08,  89.5], ["M9",  33.08,  93.5],
    ["M9",  45.58,  77.5], ["M9",  45.58,  81.5], ["M9",  45.58,  85.5], ["M9",  45.58,  89.5], ["M9",  45.58,  93.5],
    ["M9",  83.08,  77.5], ["M9",  83.08,  81.5], ["M9",  83.08,  85.5], ["M9",  83.08,  89.5], ["M9",  83.08,  93.5],
    ["M9",  95.58,  77.5], ["M9",  95.58,  81.5], ["M9",  95.58,  85.5], ["M9",  95.58,  89.5], ["M9",  95.58,  93.5],
    ["M9", 133.08,  77.5], ["M9", 133.08,  81.5], ["M9", 133.08,  85.5], ["M9", 133.08,  89.5], ["M9", 133.08,  93.5],
    ["M9", 145.58,  77.5], ["M9", 145.58,  81.5], ["M9", 145.58,  85.5], ["M9", 145.58,  89.5], ["M9", 145.58,  93.5],
    ["M9", 183.08,  77.5], ["M9", 183.08,  81.5], ["M9", 183.08,  85.5], ["M9", 183.08,  89.5], ["M9", 183.08,  93.5],
    ["M9", 195.58,  77.5], ["M9", 195.58,  81.5], ["M9", 195.58,  85.5], ["M9", 195.58,  89.5], ["M9", 195.58,  93.5],
    ["M9", 233.08,  77.5], ["M9", 233.08,  81.5], ["M9", 233.08,  85.5], ["M9", 233.08,  89.5], ["M9", 233.08,  93.5],
    ["M9", 245.58,  77.5], ["M9", 245.58,  81.5], ["M9", 245.58,  85.5], ["M9", 245.58,  89.5], ["M9", 245.58,  93.5],
    ["M9", 283.08,  77.5], ["M9", 283.08,  81.5], ["M9", 283.08,  85.5], ["M9", 283.08,  89.5], ["M9", 283.08,  93.5],
    ["M9", 295.58,  77.5], ["M9", 295.58,  81.5], ["M9", 295.58,  85.5], ["M9", 295.58,  89.5], ["M9", 295.58,  93.5],
    ["M9", 333.08,  77.5], ["M9", 333.08,  81.5], ["M9", 333.08,  85.5], ["M9", 333.08,  89.5], ["M9", 333.08,  93.5],
    ["M9",  33.08, 127.5], ["M9",  33.08, 131.5], ["M9",  33.08, 135.5], ["M9",  33.08, 139.5], ["M9",  33.08, 143.5],
    ["M9",  45.58, 127.5], ["M9",  45.58, 131.5], ["M9",  45.58, 135.5], ["M9",  45.58, 139.5], ["M9",  45.58, 143.5],
    ["M9",  83.08, 127.5], ["M9",  83.08, 131.5], ["M9",  83.08, 135.5], ["M9",  83.08, 139.5], ["M9",  83.08, 143.5],
    ["M9",  95.58, 127.5], ["M9",  95.58, 131.5], ["M9",  95.58, 135.5], ["M9",  95.58, 139.5], ["M9",  95.58, 143.5],
    ["M9", 133.08, 127.5], ["M9", 133.08, 131.5], ["M9", 133.08, 135.5], ["M9", 133.08, 139.5], ["M9", 133.08, 143.5],
    ["M9", 145.58, 127.5], ["M9", 145.58, 131.5], ["M9", 145.58, 135.5], ["M9", 145.58, 139.5], ["M9", 145.58, 143.5],
    ["M9", 183.08, 127.5], ["M9", 183.08, 131.5], ["M9", 183.08, 135.5], ["M9", 183.08, 139.5], ["M9", 183.08, 143.5],
    ["M9", 195.58, 127.5], ["M9", 195.58, 131.5], ["M9", 195.58, 135.5], ["M9", 195.58, 139.5], ["M9", 195.58, 143.5],
    ["M9", 233.08, 127.5], ["M9", 233.08, 131.5], ["M9", 233.08, 135.5], ["M9", 233.08, 139.5], ["M9", 233.08, 143.5],
    ["M9", 245.58, 127.5], ["M9", 245.58, 131.5], ["M9", 245.58, 135.5], ["M9", 245.58, 139.5], ["M9", 245.58, 143.5],
    ["M9", 283.08, 127.5], ["M9", 283.08, 131.5], ["M9", 283.08, 135.5], ["M9", 283.08, 139.5], ["M9", 283.08, 143.5],
    ["M9", 295.58, 127.5], ["M9", 295.58, 131.5], ["M9", 295.58, 135.5], ["M9", 295.58, 139.5], ["M9", 295.58, 143.5],
    ["M9", 333.08, 127.5], ["M9", 333.08, 131.5], ["M9", 333.08, 135.5], ["M9", 333.08, 139.5], ["M9", 333.08, 143.5],
]
