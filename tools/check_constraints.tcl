# Constraint check

# End the run on the constraint checks alone: placed timing is judged elsewhere
check_run {clocked timed}

source flow/read_libraries.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint is timed, every register clocked, and no loop is left
with_output_to_variable report { check_setup -verbose }
puts $report
if {[regexp -nocase {warning} $report]} {
    error "Constraints: $::env(CHECK_SDC) leaves parts of the design untimed"
}
puts "Constraints: $::env(CHECK_SDC) times the whole design"
