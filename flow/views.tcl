# Hand-off views of one corner

# Load this corner alone. With several corners in one session the fast model takes the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/read_libraries.tcl
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the constraints without the drivers of the inputs, whose cell is the slow corner's and
# whose delay write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract and write this corner's parasitics and timing model.
# Read the parasitics back, because the timer sees no extracted wires until it reads them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "Views: $corner timing model and parasitics written"

# Write the corner-free views once, from the first corner's session
if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v
    read_sdc $::env(SDC_FILE)
    write_sdc $views/$::env(DESIGN_NAME).sdc
    puts "Views: abstract, netlist and constraints written"
}
