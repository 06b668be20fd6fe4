# ==========================================================================
# vinca_gpe.flat.sdc    Lane crossings for flat timing of the top
# ==========================================================================

# Read after either mode's top SDC when the lanes are timed flat. The top's
# own SDC never sees these paths, because it times each lane by its Liberty
# view.

# --------------------------------------------------------------------------
# Crossings between clk_core and clk_wg0 to clk_wg7
# --------------------------------------------------------------------------

# The lane's clk_core and clk_wg pins carry the top's clk_core and that
# lane's clk_wg. Each crossing is bounded to 1 ns with no hold check, as in
# the lane's own SDC.
for {set lane 0} {$lane < 8} {incr lane} {
    set wg_clock [get_clocks clk_wg$lane]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $wg_clock
    set_max_delay 1000 -ignore_clock_latency -from $wg_clock -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $wg_clock
    set_false_path -hold -from $wg_clock -to [get_clocks clk_core]
}
