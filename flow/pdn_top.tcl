# ==========================================================================
# pdn_top.tcl    Top grid: M7 to M9 mesh over the die, M5/M6 in the band
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M6 runs parallel to M8, so sparse M7 straps join the band's M6 straps and
# the lanes' M6 pins to the M8/M9 mesh. The M8 pitch puts one pair of each
# rail over every lane strip.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.384 -pitch 10.8  -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 12.5  -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Lanes and SRAMs
# --------------------------------------------------------------------------

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells gpe_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAMs' supply pins run the width of each block on M4. A macro grid
# of its own crosses them with M5 straps at a fifth of the core pitch and
# ties those to the M6 and M7 straps over the block, because the core's
# M5 straps alone left the SRAMs the worst drop of the die.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 1.5 2.0 1.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
