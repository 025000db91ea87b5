# Estimated parasitics of each corner as the extraction reads them

# Vias take the technology LEF's resistance. Wire capacitance is scaled as the extraction of
# each corner scales it (1.12 at slow, 0.88 at fast), because the kit's rules are nominal.
source flow/via_estimates.tcl
set capacitance_scale {slow 1.12 fast 0.88}
set rc [open $::env(PLATFORM_DIR)/setRC.tcl r]
while {[gets $rc line] >= 0} {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
        foreach corner $timing_corners {
            set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]
            set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        }
    }
}
close $rc
