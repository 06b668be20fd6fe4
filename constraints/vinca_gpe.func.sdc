# ==========================================================================
# vinca_gpe.func.sdc    Top-level constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold  8    [get_clocks clk_core]

# --------------------------------------------------------------------------
# clk_cfg
# --------------------------------------------------------------------------

# clk_cfg is the output of the divider's clock gate, whose enable toggles in
# every clk_core cycle, so the gate passes every second clk_core pulse.
create_generated_clock -name clk_cfg -source [get_ports clk_core] \
    -edges {1 2 5} [get_pins u_clock.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 66.7 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8    [get_clocks clk_cfg]

# The AXI master runs on clk_cfg_out, a buffered copy of clk_cfg.
create_generated_clock -name clk_cfg_out -source [get_pins u_clock.u_cfg_gate.u_icg/GCLK] \
    -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]
set_clock_uncertainty -setup 66.7 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold  8    [get_clocks clk_cfg_out]

# --------------------------------------------------------------------------
# clk_wg0 to clk_wg7
# --------------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_wg$lane -period 2000 [get_ports clk_wg$lane]
    set_clock_uncertainty -setup 60 [get_clocks clk_wg$lane]
    set_clock_uncertainty -hold  8  [get_clocks clk_wg$lane]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in this mode, so the scan flops take their functional
# data and every clock gate follows its enable.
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

# The SRAMs have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Gate bus (clk_core)
# --------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set gate_inputs [get_ports {gate_valid gate_data[*]}]
set_input_delay  {*}$core_clock -max 450 $gate_inputs
set_input_delay  {*}$core_clock -min 0   $gate_inputs
set_output_delay {*}$core_clock -max 500 [get_ports gate_ready]
set_output_delay {*}$core_clock -min 0   [get_ports gate_ready]

# --------------------------------------------------------------------------
# AXI4-Lite (clk_cfg)
# --------------------------------------------------------------------------

set cfg_clock [at_mean_arrival clk_cfg]

set axi_inputs [get_ports {
    axi_awvalid axi_awaddr[*]
    axi_wvalid  axi_wdata[*] axi_wstrb[*]
    axi_bready
    axi_arvalid axi_araddr[*]
    axi_rready
}]
set axi_outputs [get_ports {
    axi_awready
    axi_wready
    axi_bvalid  axi_bresp[*]
    axi_arready
    axi_rvalid  axi_rdata[*] axi_rresp[*]
}]
set_input_delay  {*}$cfg_clock -max 1000 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0    $axi_inputs
set_output_delay {*}$cfg_clock -max 1000 $axi_outputs
set_output_delay {*}$cfg_clock -min 0    $axi_outputs

# --------------------------------------------------------------------------
# Pulse lanes (clk_wg0 to clk_wg7)
# --------------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
    set wg_clock [at_mean_arrival clk_wg$lane]
    set wg_clocks($lane) $wg_clock
    set pulse_outputs [get_ports "pulse${lane}_valid pulse${lane}_data\[*\]"]
    set_input_delay  {*}$wg_clock -max 900 [get_ports pulse${lane}_ready]
    set_input_delay  {*}$wg_clock -min 0   [get_ports pulse${lane}_ready]
    set_output_delay {*}$wg_clock -max 900 $pulse_outputs
    set_output_delay {*}$wg_clock -min 0   $pulse_outputs
}

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Each lane's chains come first, lane by lane, with the last of each lane on
# clk_wg. The top's own sixteen follow, the last of them on clk_cfg. The
# budget is 30% of each clock's period, as in shift.
set chains      [llength [get_ports scan_in*]]
set lane_chains [expr {($chains - 16) / 8}]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set scan_clock $cfg_clock
        set budget 667
    } elseif {$chain < 8 * $lane_chains && $chain % $lane_chains == $lane_chains - 1} {
        set scan_clock $wg_clocks([expr {$chain / $lane_chains}])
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
# Resets
# --------------------------------------------------------------------------

# Every reset is asynchronous at its pin and enters a two-flop synchronizer
# (the waveform resets do so inside their lanes). Each is bounded to 1 ns so
# that the synchronizer keeps most of its cycle to resolve, and its hold
# check is dropped because the pin has no fixed relation to any clock. The
# zero input delays only give the paths a start point, since the bound
# replaces their setup check.
set_input_delay 0 {*}$core_clock [get_ports {rst_core_n rst_cfg_n}]
for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay 0 {*}$wg_clocks($lane) [get_ports rst_wg${lane}_n]
}
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_wg*_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
