# Extraction of a routed layout

# The router's own extraction read 0.3 ns less delay than the sign-off extraction on the
# first ECO's grant path (runs/11_eco.rst). The hand-off views and the ECO stage's start
# therefore take their parasitics from this extraction instead.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)
source flow/cut_resistance.tcl

# Extract with the rules' first model and write one file for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $::env(EXTRACT_SPEF) written"
