# Placement

source flow/read_libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave scan enable free so that shift paths are timed and repaired, and its load gets a
# buffer tree. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Place once for wire length, to learn where the flip-flops lie
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) -skip_io
write_def $::env(RESULTS_DIR)/first_placement.def

# Fix the spare islands, whose flip-flops then join the chains
source flow/spares.tcl

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Split each tie net into groups of nearby loads, each with a tie cell of its own at the
# group's centre. The flip-flops without a reset tie their reset pin high, and one shared
# tie net of about 10,800 loads, the SRAM masks among them, needed a buffer tree whose
# leaves left the masks with 2 ns slews. A tie cell for every load filled the pair
# channels, so that the clock tree's leaf buffers found no room there.
set tie_nets {}
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > $::env(TIE_FANOUT)} {
        lappend tie_nets [list $net $driver $loads]
    }
}
set tie_count 0
foreach item $tie_nets {
    lassign $item net driver loads
    set master [$driver getMaster]
    set output [[[$driver getFirstOutput] getMTerm] getName]
    foreach group [group_loads $loads $::env(TIE_FANOUT)] {
        set x 0
        set y 0
        foreach load $group {
            set x [expr {$x + [lindex $load 2]}]
            set y [expr {$y + [lindex $load 3]}]
        }
        set tie [odb::dbInst_create $block $master tie_cell_$tie_count]
        set tie_net [odb::dbNet_create $block tie_net_$tie_count]
        $tie setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $output] connect $tie_net
        foreach load $group {
            set iterm [lindex $load 4]
            $iterm disconnect
            $iterm connect $tie_net
        }
        incr tie_count
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "Placement: [llength $tie_nets] tie nets split among $tie_count tie cells"

# Put a buffer at every signal port, so that no port meets logic directly. The scan enable
# port keeps the tree that the stitching built on it.
buffer_ports -inputs -outputs

# Place again, timing-driven, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports at the slow corner with scan, clock gates and derates, in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source flow/report_placement.tcl

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
