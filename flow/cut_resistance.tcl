# Cut resistances of the technology LEF

# The platform's RC settings give every cut 2 ohms, and the extraction takes its cut
# resistance from the same layers. Set each cut layer back to its resistance in the
# technology LEF, so that extracted delays match the sign-off extraction on long nets.
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer {}
set type {}
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set type {}
    } elseif {$layer ne {} && [regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set type {}
    } elseif {[regexp {^END\s} $line]} {
        set layer {}
        set type {}
    }
}
close $lef
