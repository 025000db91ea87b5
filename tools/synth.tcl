# Synthesis script

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(SYNTH_DIR)

# Read libraries, standard cells first because they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views for the wire estimate
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef -library $sram/lef/$macro.lef
}

set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE_CELLS)

# Read the design
read_rtl -top $::env(DESIGN_TOP) -parameter PE_COLUMNS=$::env(PE_COLUMNS) {*}$::env(DESIGN_FILES)

# Keep registers by name and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so that cells carry the name of their unit
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

read_sdc -read_dir /opt/signoff -read_dir rtl -read_dir flow/constraints $::env(SDC_FILE)

# Leave the reset ports' bound to the layout. Synthesis follows that exception through the
# clear pin of every register with an asynchronous reset, and would keep every enable that
# reads such a register on its multiplexer.
unset_path_exceptions -setup -from [get_ports {rst_n cfg_rst_n}]

# Gate the enable register sets, at most 8 registers behind one gate and none below 4. An
# ECO revision keeps the registers that it adds out of gating (SYNTH_UNGATED), because the
# start's clock tree is frozen.
set gating_exceptions {}
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
    set gating_exceptions [list -except $::env(SYNTH_UNGATED)]
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 {*}$gating_exceptions

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/synth.v
