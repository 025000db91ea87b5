# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Drop the region outlines and the supply wires from this copy, so that the cells show
set block [ord::get_db_block]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
