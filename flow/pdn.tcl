# Power grid

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and TopMetal1 straps that are the block's supply pins. The rails join the
# straps by via stacks at each crossing. Metal5 straps along the rails were dropped: joined to
# the rails, they laid via landings on Metal2 to Metal4 along their whole length, which closed
# every vertical track across them, and without that join they carried no current.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer $::env(RAIL_LAYER) -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width $::env(TOP_STRAP_WIDTH) \
    -pitch $::env(TOP_STRAP_PITCH) -offset [expr {$::env(TOP_STRAP_PITCH) / 4}]
add_pdn_connect -grid core -layers [list $::env(RAIL_LAYER) $::env(SUPPLY_PIN_LAYER)]

# Macro grid: Metal5 straps across each SRAM's Metal4 supply pins, joined to TopMetal1.
# The offset puts a VDD strap over VDD! at both ends of the macro in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer $::env(STRAP_LAYER) -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers [list Metal4 $::env(STRAP_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(STRAP_LAYER) $::env(SUPPLY_PIN_LAYER)]

pdngen
