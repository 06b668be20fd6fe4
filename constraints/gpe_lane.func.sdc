# ==========================================================================
# gpe_lane.func.sdc    Lane partition constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

# The gated and the free-running pin come from one clk_core trunk at the top,
# so they are one clock here.
create_clock -name clk_core -period 1111 [get_ports {clk_core clk_core_free}]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold  8    [get_clocks clk_core]

# --------------------------------------------------------------------------
# clk_wg
# --------------------------------------------------------------------------

create_clock -name clk_wg -period 2000 [get_ports clk_wg]
set_clock_uncertainty -setup 60 [get_clocks clk_wg]
set_clock_uncertainty -hold  8  [get_clocks clk_wg]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in this mode, so the scan flops take their functional
# data.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers, loads and variation
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Requests, frame data and write-back (clk_core)
# --------------------------------------------------------------------------

# Budgets of the 1111 ps cycle, counted outside the lane:
#   req_*, release_*, rst_core_n   550  top register and its route
#   frame_rdata                    700  frame SRAM read (218 ps, 240 derated) and route
#   wb_*                           500  route to the register beside the SRAM, setup
#   credit_return, pulse_dropped,  550  route to the dispatch registers, setup
#   wg_in_reset
#   need_clock                     600  route to the gate's enable register at the root
set core_clock [at_mean_arrival clk_core]

set request_inputs [get_ports {req_* release_* rst_core_n}]
set_input_delay  {*}$core_clock -max 550 $request_inputs
set_input_delay  {*}$core_clock -min 0   $request_inputs
set_input_delay  {*}$core_clock -max 700 [get_ports frame_rdata[*]]
set_input_delay  {*}$core_clock -min 0   [get_ports frame_rdata[*]]

set status_outputs [get_ports {credit_return pulse_dropped wg_in_reset}]
set_output_delay {*}$core_clock -max 500 [get_ports wb_*]
set_output_delay {*}$core_clock -min 0   [get_ports wb_*]
set_output_delay {*}$core_clock -max 550 $status_outputs
set_output_delay {*}$core_clock -min 0   $status_outputs
set_output_delay {*}$core_clock -max 600 [get_ports need_clock]
set_output_delay {*}$core_clock -min 0   [get_ports need_clock]

# --------------------------------------------------------------------------
# Pulse port (clk_wg)
# --------------------------------------------------------------------------

# The top's own budget of 900 ps at its pulse ports, and 50 ps for the short
# route from this strip's east edge to them.
set wg_clock [at_mean_arrival clk_wg]

set_input_delay  {*}$wg_clock -max 950 [get_ports pulse_ready]
set_input_delay  {*}$wg_clock -min 0   [get_ports pulse_ready]
set_output_delay {*}$wg_clock -max 950 [get_ports {pulse_valid pulse_data[*]}]
set_output_delay {*}$wg_clock -min 0   [get_ports {pulse_valid pulse_data[*]}]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# The last chain holds the clk_wg flops and the others clk_core flops. The budget
# is 30% of each clock's period, as in shift.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set scan_clock $wg_clock
        set budget 600
    } else {
        set scan_clock $core_clock
        set budget 333
    }
    set_input_delay  {*}$scan_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_clock -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_clock -min 0       [get_ports "scan_out\[$chain\]"]
}

# --------------------------------------------------------------------------
# Crossings between clk_core and clk_wg
# --------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them is a FIFO Gray
# pointer, a FIFO word read under a synchronized pointer, or a reset into a
# synchronizer. Each is bounded to 1 ns so that the synchronizer keeps most
# of its cycle to resolve, and its hold check is dropped because the edges
# have no fixed relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_wg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_wg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_wg]
set_false_path -hold -from [get_clocks clk_wg] -to [get_clocks clk_core]

# --------------------------------------------------------------------------
# Waveform reset
# --------------------------------------------------------------------------

# rst_wg_n is asynchronous at the pin and enters a synchronizer on clk_wg and
# one on clk_core_free. It is bounded like a crossing and has no hold check.
# The zero input delay only gives its paths a start point, because the
# bound replaces their setup check.
set_input_delay 0 {*}$wg_clock [get_ports rst_wg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_wg_n]
set_false_path -hold -from [get_ports rst_wg_n]
