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

# Stitch the scan chains by location
source flow/scan_stitch.tcl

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
