# ==========================================================================
# vinca_gpe_rev2.mk    Release 1.2 top flow settings
# ==========================================================================

# The release 1.2 top is the released top laid out again from placement:
# the same outline, pins, macro places, power grid and bumps, from the
# release 1.1 sources. Only the settings below differ.
include flow/vinca_gpe.mk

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

# Extraction takes the platform's via resistance, as sign-off does.
export EXTRACT_VIA_RESISTANCE = 1

# Margin in ps, from the measured difference between the flow's hold
# figures and sign-off's (see the design specification's hold section).
export HOLD_MARGIN      = 8

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Spare groups are placed and fixed in the scan stage, before the first
# placement, and listed in this table.
export SPARE_TABLE      = $(BUILD)/$(LEVEL)/scan/spares.tsv
