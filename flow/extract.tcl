# Extraction of a routed layout

# The router's own extraction read 0.3 ns less delay than the sign-off extraction on the
# first ECO's grant path (runs/11_eco.rst). The hand-off views, the clock check and the ECO
# stage's start therefore take their parasitics from this extraction instead.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)
source flow/cut_resistance.tcl

# Extract with the rules' first model, which is nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix $::env(EXTRACT_PREFIX)
write_spef ${prefix}_nominal.spef

# Write one file for each corner. The kit's rules are nominal only, so the slow corner takes
# 1.12 times the capacitance and the fast corner 0.88 times, the spread of the kit's other
# rule sets, which the sign-off extraction also applies through the file's capacitance unit.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
dict for {corner scale} $capacitance_scale {
    set in [open ${prefix}_nominal.spef r]
    set out [open ${prefix}_$corner.spef w]
    set unit_found 0
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "Extraction: unexpected capacitance unit '$line'"
            }
            puts $out "*C_UNIT $scale PF"
            set unit_found 1
            break
        }
        puts $out $line
    }
    if {!$unit_found} {
        error "Extraction: no capacitance unit in ${prefix}_nominal.spef"
    }
    fcopy $in $out
    close $in
    close $out
    puts "Extraction: ${prefix}_$corner.spef written, capacitance x $scale"
}
file delete ${prefix}_nominal.spef
