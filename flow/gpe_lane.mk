# ==========================================================================
# gpe_lane.mk    Lane partition flow settings
# ==========================================================================

export DESIGN          = gpe_lane
export DESIGN_JSON     = build/sources/gpe_lane.json
export SDC_FILE        = constraints/gpe_lane.func.sdc
FLOORPLAN_KIND         = lane

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export SYNTH_EFFORT    = high
export SYNTH_THREADS   = 4
export BLACKBOXES      =
export MACRO_LEFS      =
export MACRO_LIBS      =
CELL_ESTIMATE          = 23000
CELL_CEILING           = 46000

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# A strip of 78 rows, the one height at which the top's 2:1 outline starts
# near 53%; its length follows from the synthesized area.
export CORE_UTILIZATION = 58
export CORE_ROWS        = 78
export CORE_MARGIN_X    = 0.54
export CORE_MARGIN_Y    = 0.27
export MACRO_HALO       = 2

# West edge: scan, reset, clocks, requests and write-back, south to north.
PINS_WEST  = scan_* rst_core_n clk_core clk_core_free req_* frame_rdata \
             release_* wb_* credit_return pulse_dropped need_clock wg_in_reset
PINS_EAST  = pulse_data pulse_valid pulse_ready clk_wg rst_wg_n
PINS_WEST_LAYERS = M4 M6
PINS_EAST_LAYERS = M4
PINS_SPACING     = 1
# The top's global routing overflowed by a track at the lane gaps, where
# the pins near one lane's top edge and the next lane's bottom edge share
# the gcells in front of the stack, so the pins keep 0.6 um from the edges.
PINS_EDGE_MARGIN = 0.6

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

export PDN_TCL         = flow/pdn_lane.tcl

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

SCAN_CHAINS            = clk_core:0-8 clk_wg:9
SCAN_MAX_FLOPS         = 500
export SCAN_EXCLUDE    = sync_stage
SCAN_CLOCK_MAP         = clk_core_free=clk_core
SCAN_GENERATED         =
SCAN_OUTPUTS           = scan_out

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export ROUTING_LAYERS  = M2-M6
export CLOCK_OUTPUTS   =

# At 0.68 the queue's mux logic packed over the M2-to-M5 via stacks of the
# supply straps and left M4 overflowing there at global route.
export PLACE_DENSITY   = 0.64
export PNR_THREADS     = 4

# --------------------------------------------------------------------------
# Repair and routing
# --------------------------------------------------------------------------

export MACRO_LIBS_SLOW    =
export MACRO_LIBS_TYPICAL =
export MACRO_LIBS_FAST    =

# Margins in ps. The lane keeps 10 ps of hold in hand, because flat timing
# at the top reads hold inside a block a few ps worse than the block alone.
export SETUP_MARGIN        = 10
export HOLD_MARGIN         = 10
export HOLD_BUFFER_PERCENT = 20
export ROUTE_SETUP_FLOOR   = -40
export ECO_SETUP_TARGET    = 0
export ECO_HOLD_TARGET     = $(HOLD_MARGIN)

# The top feeds clk_core_free ahead of clk_core by the free tree's extra
# latency, and its clock pairing check holds the free registers within
# 8 ps of the gated ones at SS and FF. Repair sees the free port that much
# earlier or later than the measured lead, with 2 ps more on the early
# side, where the pairs fall at FF and hold binds.
export FREE_TREE_PORT      = clk_core_free
export GATED_TREE_PORT     = clk_core
export FREE_TREE_EARLY     = 10
export FREE_TREE_LATE      = 8

export PIN_TIMED_INPUTS    = clk_wg:pulse_ready clk_wg:scan_in[9]
export CLOCK_LAYERS        = M4-M6
# Horizontal wires cross the strip from west to east, so M4 and M6 keep
# more of their tracks than the pin layer M2 and the vertical layers. The
# queue's muxes load M4 a track past any reserve over a few gcells, which
# lower placement density, sparser straps and cell padding did not cure,
# while detailed routing closed there every time. M4 is therefore judged
# at its real tracks.
export ROUTE_ADJUSTMENTS   = M2 0.25 M3 0.25 M4 0 M5 0.25 M6 0.15
