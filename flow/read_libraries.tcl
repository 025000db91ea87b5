# Layout libraries

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}

# Read the slow corner alone, or every corner that a script names in timing_corners
if {![info exists timing_corners]} {
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    }
} else {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        set variable [string toupper $corner]_LIB_FILES
        foreach file $::env($variable) {
            read_liberty -corner $corner $file
        }
    }
}
