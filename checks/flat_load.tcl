# ==========================================================================
# flat_load.tcl    Top and lanes linked flat on their SPEF
# ==========================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The lane's netlist is read once and linked under each of its instances.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_LANE_SPEF)
}

# The port budgets of the SDC measure the built tree, which propagates
# every clock first.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
