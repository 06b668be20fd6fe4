# ==========================================================================
# trunk_fault.tcl    Copy of the top with one clock pad removed
# ==========================================================================

read_db $::env(TRUNK_DB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Pads ahead of the pin
# --------------------------------------------------------------------------

lassign [split $::env(FAULT_PIN) /] instance pin
set inst [$block findInst $instance]
if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "trunk_fault: no pin $::env(FAULT_PIN)"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Buffers from the pin back to the trunk, nearest first
set net [[$inst findITerm $pin] getNet]
set pads {}
while {[set driver [driver_of $net]] ne "NULL"
       && [string match BUF* [[$driver getMaster] getName]]} {
    if {[[$driver getMaster] getName] eq $::env(CLOCK_PAD_BUFFER)} {
        lappend pads $driver
    }
    set net [[$driver findITerm A] getNet]
}
if {![llength $pads]} {
    error "trunk_fault: no $::env(CLOCK_PAD_BUFFER) pad ahead of $::env(FAULT_PIN)"
}

# --------------------------------------------------------------------------
# Removal
# --------------------------------------------------------------------------

# The trunk is dont_touch, which is lifted for the cells and nets that
# change. The pad's loads move to its input net, whose wire does not reach
# them. Extraction refuses such an open net, so the copy is timed on the
# original SPEF, where the moved load hangs on the net without resistance.
set pad [lindex $pads 0]
set input  [[$pad findITerm A] getNet]
set output [[$pad findITerm Y] getNet]
foreach object [list $pad $input $output] {
    $object setDoNotTouch 0
}
foreach iterm [$output getITerms] {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $input
    }
}
puts "trunk_fault: removed [$pad getName], one of [llength $pads] pads ahead of\
      $::env(FAULT_PIN)"
odb::dbInst_destroy $pad
odb::dbNet_destroy $output
write_db $::env(FAULT_DB)
