# Via resistances of the technology LEF for estimated parasitics

# The platform's RC settings give every via 2 ohms against the LEF's 20 ohms a cut on Via1
# to Via4. Set the estimate of each cut layer to its LEF resistance (in kilohms, as the
# platform's settings are given).
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer {}
set type {}
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set type {}
    } elseif {$layer ne {} && [regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
        set type {}
    } elseif {[regexp {^END\s} $line]} {
        set layer {}
        set type {}
    }
}
close $lef
