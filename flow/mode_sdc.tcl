# Constraints of one mode for the hand-off

set timing_corners [lindex $::env(CORNERS) 0]
source flow/read_libraries.tcl
read_db $::env(ROUTED_DB)

# Read the mode's constraints on the built trees and write them out in full
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC_OUT)
puts "Views: constraints of [file tail $::env(MODE_SDC)] written"
