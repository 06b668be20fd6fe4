# ==========================================================================
# vinca_gpe.mk    Top-level flow settings
# ==========================================================================

export DESIGN          = vinca_gpe
export DESIGN_JSON     = build/sources/design.json
export SDC_FILE        = constraints/vinca_gpe.func.sdc
FLOORPLAN_KIND         = top

# The settings below that the lane's own settings do not name are kept
# out of the lane's make, which this level calls.
LEVEL_ONLY = CLOCK_TREE_BUFFERS CLOCK_LEAF_BUFFER CLOCK_MACRO_BUFFER CLOCK_BALANCE_TOLERANCE CLOCK_FREE_BIAS CLOCK_SRAM_LEAD SCAN_ORDER_STEP \
             PAIR_PIN_AIM PAIR_PIN_TOLERANCE PAIR_PAD_DELAY PAIR_TRIM_CELLS HOLD_CELLS EXTRACT_VIA_RESISTANCE \
             CONSTRAINTS_AFTER_PARASITICS SPARE_TABLE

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

# Behind the tree each chain is ordered again, latest clock first within
# each branch, in steps of this many ps of SS arrival.
export SCAN_ORDER_STEP  = 4

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Whole pads left the groups' mean arrivals 415 to 451 ps at SS around a
# target of 424 ps, and every link between two groups held the difference.
export CLOCK_BALANCE_TOLERANCE = 2

# The routed far lanes read their free registers 2 to 4 ps later than the
# tree's estimate, which put lanes 6 and 7 at +10.2 and +9.7 ps at SS and
# -2.4 and -0.6 ps at FF (flow-route-4). Their aim sits 4 ps lower, at the
# middle of the two corners.
export CLOCK_FREE_BIAS  = 6 6 6 6 6 6 2 2

# The pairs are trimmed again on the routed layout's extracted wires, by
# the free pin's pads alone, to an aim on the average of the two pins'
# SS and FF arrivals. At an aim of 1.75 ps the lanes' free registers came
# out 2.6 ps early on the middle of the two corners (clock pairing of
# run rev2-layout-1), so the aim sits that much later. A pad is taken out
# or put in where the trim cannot reach within half a pad (BUFx2, about
# 10 ps on the average of SS and FF).
export PAIR_PIN_AIM       = 4.35
export PAIR_PIN_TOLERANCE = 0.5
export PAIR_PAD_DELAY     = 10
export PAIR_TRIM_CELLS    = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f,BUFx$(size)_ASAP7_75t_$(PRIMARY_TAG))

# Power. Sign-off read 64.56 mW at the workload on the first routed layout
# (rev2-signoff-1), 7.3 mW of it in the top's own cells and 1.3 mW in the
# leaf buffers of the register trees. Clusters driven by BUFx5, rather
# than the BUFx8 that the tree builder picks, took about 0.23 mW off the
# leaf buffers and put 0.08 mW onto the registers' clock pins, whose
# internal power rises with slew; smaller clusters or BUFx4 gave less
# (rev2-layout-1). The levels above the leaves keep to BUFx12 and below,
# and a BUFx8 drives each SRAM's one or two clock pins.
export CLOCK_LEAF_BUFFER  = BUFx5_ASAP7_75t_L
export CLOCK_TREE_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_MACRO_BUFFER = BUFx8_ASAP7_75t_L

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

# The SRAM inputs keep over 600 ps of setup at SS and the read paths over
# 200 ps of hold at FF, while each input needs the SRAM's 50 ps of hold.
# Their clock pins are aimed this many ps ahead of the registers.
export CLOCK_SRAM_LEAD  = 50

# Hold repair may take the kit's delay cells, which give 35 to 42 ps at FF
# in RVT against 17 ps for BUFx2, for 1.4 times its area. Only hold repair
# takes them, since the other repairs go for speed.
export HOLD_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                          HB4xp67_ASAP7_75t_R

# Extraction takes the platform's via resistance, and each stage reads the
# SDC again once its parasitics are in, as sign-off does.
export EXTRACT_VIA_RESISTANCE       = 1
export CONSTRAINTS_AFTER_PARASITICS = 1

# Margins in ps. Hold keeps the 5 ps of the hold goal at sign-off and 3 ps
# for what sign-off may read below the flow, since extraction and port
# references match (hold-causes-1 measured up to 7.55 ps before they did,
# nearly all of it from the vias).
export SETUP_MARGIN        = 10
export HOLD_MARGIN         = 8
export HOLD_BUFFER_PERCENT = 20
export ROUTE_SETUP_FLOOR   = -40
export ECO_SETUP_TARGET    = 0
export ECO_HOLD_TARGET     = $(HOLD_MARGIN)

export CLOCK_LAYERS        = M4-M7
# M4 and M6 carry the channel's long runs into the lanes' west pins, and
# M5 and M7 the runs along the channel, so these keep more of their tracks
# than the pin layers M2 and M3. Global routing left one track over on a
# few gcells of the lanes' west halo with more held back: vertically where
# the channel's runs pass the pins (M3, M5, M7) and on M6 where wires turn
# into the lane pins at the joins between lanes.
export ROUTE_ADJUSTMENTS   = M2 0.25 M3 0.15 M4 0.15 M5 0.05 M6 0.0 M7 0.10
ROUTE_THREADS              = 8

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Spare groups are placed and fixed in the scan stage, before the first
# placement, and listed in this table.
export SPARE_TABLE      = $(BUILD)/$(LEVEL)/scan/spares.tsv
