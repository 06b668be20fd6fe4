# ==========================================================================
# gpe_lane.mk    Lane partition flow settings
# ==========================================================================

export DESIGN          = gpe_lane
export DESIGN_JSON     = designs/gpe_lane.json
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

# A strip of 79 rows; its length follows from the synthesized area.
export CORE_UTILIZATION = 58
export CORE_ROWS        = 79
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
# Equivalence
# --------------------------------------------------------------------------

EQUIV_CLOCKS           = clk_core clk_core_free clk_wg
EQUIV_CONSTANTS        = scan_en=0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export ROUTING_LAYERS  = M2-M6
export PLACE_DENSITY   = 0.68
export PNR_THREADS     = 4
