# ==========================================================================
# pdn_lane.tcl    Lane grid: M1/M2 rails, M5/M6 straps
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the lane's supply pins, which the top reaches from M7.
# Four pairs run the length of the strip, spread over its height.
set core_box    [[ord::get_db_block] getCoreArea]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core_box dy]) / $dbu}]
set m6_pitch    [expr {floor($core_height / 4.0 / 0.064) * 0.064}]
set m6_offset   [expr {floor($m6_pitch / 2.0 / 0.064) * 0.064}]

define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
