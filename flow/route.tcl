# Routing

set timing_corners $::env(CORNERS)
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Route signals on Metal2 to Metal5, with Metal1 for pin access only. Metal2 is closed most,
# because it carries the pin access of every cell and slows detailed routing when crowded.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)

# Route globally; any overflow stops the run here
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "Route: global route without overflow"

# Repair on the global routes, scan enable free as before the tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
puts [format "Route: global route setup %.3f ns, hold %.3f ns before repair" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Judge the global route: stop before detailed routing where setup misses by far
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set global_setup [worst_slack -max]
set global_hold [worst_slack -min]
puts [format "Route: global route setup %.3f ns, hold %.3f ns after repair" $global_setup $global_hold]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/global_route_setup.txt
if {$global_setup < $::env(GLOBAL_ROUTE_SETUP_LIMIT)} {
    error "Route: setup misses by [format %.3f $global_setup] ns at global route, over the limit of $::env(GLOBAL_ROUTE_SETUP_LIMIT)"
}

# Protect long nets against antenna charge, with diodes and bridges
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose

# Fill the rows before detailed routing. Decap cells break Metal1 spacing rules (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect

# Route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "Route: $violations router violations, $antennas antenna violations"

# Write the routed design before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
write_verilog $::env(RESULTS_DIR)/route.v

# Time the extracted layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
set summary [open $reports/summary.txt a]
puts $summary [format "global_route_setup_ns %.3f" $global_setup]
puts $summary [format "global_route_hold_ns %.3f" $global_hold]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
