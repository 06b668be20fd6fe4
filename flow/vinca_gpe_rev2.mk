# ==========================================================================
# vinca_gpe_rev2.mk    Release 1.2 top flow settings
# ==========================================================================

# The release 1.2 top is the released top laid out again from placement:
# the same outline, pins, macro places, power grid and bumps, from the
# release 1.1 sources. Only the settings below differ.
include flow/vinca_gpe.mk

# The settings below that the lane's own settings do not name are kept
# out of the lane's make, which this level may call.
LEVEL_ONLY = CLOCK_BALANCE_TOLERANCE CLOCK_FREE_BIAS CLOCK_SRAM_LEAD SCAN_ORDER_STEP \
             HOLD_CELLS EXTRACT_VIA_RESISTANCE CONSTRAINTS_AFTER_PARASITICS SPARE_TABLE

export DESIGN_JSON      = build/eco/design.json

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

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Behind the tree each chain is ordered again, latest clock first within
# each branch, in steps of this many ps of SS arrival.
export SCAN_ORDER_STEP  = 4

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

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

# Margin in ps: the 5 ps that the release's goal keeps at sign-off, and
# 3 ps for what sign-off reads below the flow once extraction and port
# references match (hold-causes-1 measured up to 5.9 ps before).
export HOLD_MARGIN      = 8

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Global routing left one track over on a few gcells of the lanes' west
# halo: vertically where the channel's runs pass the pins (M3, M5, M7) and
# on M6 where wires turn into the lane pins at the joins between lanes. M3
# and M6 give up less of their tracks here than in the released top.
export ROUTE_ADJUSTMENTS = M2 0.25 M3 0.15 M4 0.15 M5 0.10 M6 0.0 M7 0.10

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Spare groups are placed and fixed in the scan stage, before the first
# placement, and listed in this table.
export SPARE_TABLE      = $(BUILD)/$(LEVEL)/scan/spares.tsv
