# ==========================================================================
# vinca_gpe.mk    Top-level flow settings
# ==========================================================================

export DESIGN          = vinca_gpe
export DESIGN_JSON     = design.json
export SDC_FILE        = constraints/vinca_gpe.func.sdc
FLOORPLAN_KIND         = top

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The lane is a black box, timed by the view of the placed lane.
LANE_VIEWS             = 1
LANE_LEF               = $(BUILD)/gpe_lane/views/gpe_lane.lef
LANE_LIB               = $(BUILD)/gpe_lane/views/gpe_lane_slow.lib

export SYNTH_EFFORT    = high
export SYNTH_THREADS   = 4
export BLACKBOXES      = gpe_lane
export MACRO_LEFS      = $(LANE_LEF) $(KIT_LEF_DIR)/fakeram_256x64.lef \
                         $(KIT_LEF_DIR)/fakeregfile_64x64.lef
export MACRO_LIBS      = $(KIT_LIB_DIR)/fakeram_256x64.lib \
                         $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(LANE_LIB)
CELL_ESTIMATE          = 16500
CELL_CEILING           = 33000

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

export CORE_UTILIZATION = 53
CORE_MARGIN            = 1.08
ASPECT_RATIO           = 2
KEEPOUT_SHARE          = 0.15 0.25
export KEEPOUT_LAYERS  = M1 M2 M3 M4 M5 M6 M7
export MACRO_HALO      = 2

# Channels of the band, west to east, in um. The frame SRAMs stand above
# the keep-out, the west column back to back with the calibration block,
# and the ordering unit has no strip of its own. The lane-pin channel
# takes the rest of the band (13.67 um) and must keep at least 11.5 um,
# below which global routing overflowed in front of the lane pins.
CALIB_CHANNEL          = 12
ORDER_WIDTH            = 0
FRAME_CHANNEL          = 12.9
LANE_CHANNEL           = 11.5
FRAME_PLACE            = above

# Rows between the lanes and the east edge, behind the lanes' 2 um halo,
# hold a buffer for each pulse port beside its pin. Each lane faces 114
# such ports over 80 rows.
EAST_STRIP             = 6

PINS_WEST              = gate_*
PINS_NORTH             = axi_* clk_cfg_out
# Each waveform reset enters beside its lane's rst_wg_n pin on the east
# edge. From the south edge its wire had to cross the lane stack through
# the 210 nm gaps between the lanes, where the router left a short.
PINS_SOUTH             = clk_core rst_core_n rst_cfg_n scan_en scan_in scan_out
PINS_EAST              = pulse* clk_wg* rst_wg*
PINS_EAST_MAP          = pulse(\d+)_(.*)=pulse_\2 clk_wg(\d+)=clk_wg rst_wg(\d+)_n=rst_wg_n
PINS_SPACING           = 2

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

export PDN_TCL         = flow/pdn_top.tcl
BUMP_PITCH             = 50
BUMP_PAD               = 16

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

SCAN_CHAINS            = clk_core:80-94 clk_cfg:95
SCAN_MAX_FLOPS         = 500
export SCAN_EXCLUDE    = sync_stage
SCAN_CLOCK_MAP         =
SCAN_GENERATED         = u_clock.u_cfg_gate.u_icg=clk_cfg

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export ROUTING_LAYERS  = M2-M7
export CLOCK_OUTPUTS   = clk_cfg_out
export PLACE_DENSITY   = 0.6
export PNR_THREADS     = 4
PLACE_THREADS          = 8

# --------------------------------------------------------------------------
# Repair and routing
# --------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves every corner. The lane
# is timed by the routed lane's own view of each corner.
SRAM_LIBS                 = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
ROUTED_LANE               = $(BUILD)/gpe_lane/final/gpe_lane
export MACRO_LIBS_SLOW    = $(SRAM_LIBS) $(ROUTED_LANE)_slow.lib
export MACRO_LIBS_TYPICAL = $(SRAM_LIBS) $(ROUTED_LANE)_typical.lib
export MACRO_LIBS_FAST    = $(SRAM_LIBS) $(ROUTED_LANE)_fast.lib

# Margins in ps. The first top sign-off read hold up to 4.9 ps short on
# scan links between the gated branches and the trunk, which the flow had
# read as met with 5 ps in hand. The top keeps 15 ps, and the ECO stage
# repairs any end left under it.
export SETUP_MARGIN        = 10
export HOLD_MARGIN         = 15
export HOLD_BUFFER_PERCENT = 20
export ROUTE_SETUP_FLOOR   = -40
export ECO_SETUP_TARGET    = 0
export ECO_HOLD_TARGET     = $(HOLD_MARGIN)

export CLOCK_LAYERS        = M4-M7
# M4 and M6 carry the channel's long runs into the lanes' west pins, and
# M5 and M7 the runs along the channel, so these keep more of their tracks
# than the pin layers M2 and M3. With the ordering logic beside the
# keep-out and above the calibration block, the runs along the lane-pin
# channel overflowed by one track at 0.15 on M5 and M7. Over the frame
# SRAMs, whose obstructions reach M4, M6 is the only horizontal layer, and
# the two columns stand at the same levels, so M6 keeps 0.05. M3 keeps
# 0.20, because at 0.25 it overflowed by one track in the halo along the
# lanes' west edge, where wires jog to the lane pins.
export ROUTE_ADJUSTMENTS   = M2 0.25 M3 0.20 M4 0.15 M5 0.10 M6 0.05 M7 0.10
ROUTE_THREADS              = 8
