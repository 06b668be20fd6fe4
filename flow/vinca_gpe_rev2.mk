# ==========================================================================
# vinca_gpe_rev2.mk    Release 1.2 top flow settings
# ==========================================================================

# The release 1.2 top is the released top laid out again from placement:
# the same outline, pins, macro places, power grid and bumps, from the
# release 1.1 sources. Only the settings below differ.
include flow/vinca_gpe.mk

# The settings below that the lane's own settings do not name are kept
# out of the lane's make, which this level may call.
LEVEL_ONLY = CLOCK_TREE_BUFFERS CLOCK_LEAF_BUFFER CLOCK_MACRO_BUFFER CLOCK_BALANCE_TOLERANCE CLOCK_FREE_BIAS CLOCK_SRAM_LEAD SCAN_ORDER_STEP \
             PAIR_PIN_AIM PAIR_PIN_TOLERANCE PAIR_PAD_DELAY PAIR_TRIM_CELLS HOLD_CELLS EXTRACT_VIA_RESISTANCE \
             CONSTRAINTS_AFTER_PARASITICS SPARE_TABLE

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
# 3 ps for what sign-off may read below the flow once extraction and port
# references match. Before they did, hold-causes-1 measured up to 7.55 ps
# (7.95 ps at single endpoints), nearly all of it from the vias.
export HOLD_MARGIN      = 8

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Global routing left one track over on a few gcells of the lanes' west
# halo: vertically where the channel's runs pass the pins (M3, M5, M7) and
# on M6 where wires turn into the lane pins at the joins between lanes. M3,
# M5 and M6 give up less of their tracks here than in the released top.
export ROUTE_ADJUSTMENTS = M2 0.25 M3 0.15 M4 0.15 M5 0.05 M6 0.0 M7 0.10

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Spare groups are placed and fixed in the scan stage, before the first
# placement, and listed in this table.
export SPARE_TABLE      = $(BUILD)/$(LEVEL)/scan/spares.tsv
