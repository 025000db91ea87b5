# Hand-off views of one corner

# Load this corner alone. With several corners in one session the fast model takes the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/read_libraries.tcl
read_db $::env(ROUTED_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the constraints without the drivers of the inputs, whose cell is the slow corner's and
# whose delay write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Take this corner's parasitics of the sign-off style extraction (flow/extract.tcl), which
# the router's own extraction underestimates on long nets, and write its timing model
read_spef $::env(VIEW_SPEF)
file copy -force $::env(VIEW_SPEF) $views/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "Views: $corner timing model and parasitics written"

# Write the corner-free views once, from the first corner's session
if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v
    puts "Views: abstract and netlist written"
}
