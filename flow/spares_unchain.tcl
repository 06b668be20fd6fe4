# ==========================================================================
# spares_unchain.tcl    Spare flops taken off the scan planner's table
# ==========================================================================

# A spare flop's clock is tied, so the first placement lists it on no
# clock, which the chain planner refuses. Spare flops stay off the chains
# until a change puts them to use.
set path $::env(STAGE_OUT).flops.tsv
set table [open $path]
set lines [split [string trimright [read $table] \n] \n]
close $table

set kept [lsearch -all -inline -not -glob $lines spare_*]
set table [open $path w]
puts $table [join $kept \n]
close $table
puts "spares: [expr {[llength $lines] - [llength $kept]}] spare flops taken off the scan table"
