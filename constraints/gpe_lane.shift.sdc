# ==========================================================================
# gpe_lane.shift.sdc    Lane partition constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

# The gated and the free-running pin come from one clk_core trunk at the top,
# so they are one clock here.
create_clock -name clk_core -period 10000 [get_ports {clk_core clk_core_free}]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]

# --------------------------------------------------------------------------
# clk_wg
# --------------------------------------------------------------------------

create_clock -name clk_wg -period 10000 [get_ports clk_wg]
set_clock_uncertainty -setup 300 [get_clocks clk_wg]
set_clock_uncertainty -hold  8   [get_clocks clk_wg]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

set core_clock [at_mean_arrival clk_core]

set core_inputs [get_ports {req_* release_* rst_core_n frame_rdata[*]}]
set core_outputs [get_ports {wb_* credit_return pulse_dropped wg_in_reset need_clock}]
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# --------------------------------------------------------------------------
# Pulse port (clk_wg)
# --------------------------------------------------------------------------

set wg_clock [at_mean_arrival clk_wg]

set_input_delay  {*}$wg_clock -max 3000 [get_ports pulse_ready]
set_input_delay  {*}$wg_clock -min 0    [get_ports pulse_ready]
set_output_delay {*}$wg_clock -max 3000 [get_ports {pulse_valid pulse_data[*]}]
set_output_delay {*}$wg_clock -min 0    [get_ports {pulse_valid pulse_data[*]}]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# The last chain holds the clk_wg flops and the others clk_core flops.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set scan_clock $wg_clock
    } else {
        set scan_clock $core_clock
    }
    set_input_delay  {*}$scan_clock -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_clock -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_clock -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_clock -min 0    [get_ports "scan_out\[$chain\]"]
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
