# Metal-only ECO checks and timing

set timing_corners $::env(CORNERS)
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_def $::env(RESULTS_DIR)/spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Show that no cell was added, removed, moved, turned or resized
set cells_before [dict create]
set cell_file [open $::env(RESULTS_DIR)/start_cells.txt]
while {[gets $cell_file line] >= 0} {
    dict set cells_before [lindex $line 0] [lrange $line 1 end]
}
close $cell_file
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "ECO: cell $name added"
        incr changed
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "ECO: cell $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "ECO: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
    incr changed
}
if {$changed} {
    error "ECO: $changed cells differ from the start in a metal-only change"
}

# Antennas of the new wires, which no new diode may repair
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "ECO: $antennas antenna violations"

write_db $::env(RESULTS_DIR)/route.odb
write_verilog $::env(RESULTS_DIR)/route.v
file copy -force $::env(RESULTS_DIR)/spliced.def $::env(RESULTS_DIR)/route.def

# Time the extracted layout as the other revisions do
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
set summary [open $reports/summary.txt a]
foreach part {patch_summary route_summary} {
    set part_file [open $reports/$part.txt]
    puts -nonewline $summary [read $part_file]
    close $part_file
}
puts $summary "antenna_violations $antennas"
close $summary
