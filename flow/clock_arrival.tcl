# Clock arrival helpers

# Arrival at a clock pin for the rising source edge: early and late, in ns
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) (.*)} $line -> values]
            && [regexp {([-0-9.]+):([-0-9.]+)} $values -> early late]} {
            return [list $early $late]
        }
    }
    error "No arrival at $pin in $corner"
}

# Clock pins of the registers wired straight to a macro's inputs and outputs
proc macro_registers {inst_name} {
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    set clock_pins {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                        [get_fanout -from $outputs -endpoints_only -flat]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne ""} {
            lappend clock_pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $clock_pins]
}

# Mean of the early and late arrival over a list of pins
proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        lassign [clock_pin_arrival $pin $corner] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Macro clock pins on a clock
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
