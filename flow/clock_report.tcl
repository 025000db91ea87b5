# Clock arrivals and SRAM pin slack on extracted parasitics

# Load one corner alone, as the sign-off timing does, so that no latency mixes corners
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set timing_corners [list $corner]
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set reports $::env(REPORTS_DIR)/${mode}_$corner
file mkdir $reports
puts "Clock report: $mode mode, $corner corner, parasitics $::env(CLOCK_SPEF)"

# Worst slack of the paths into a list of pins, or "none" where no path is timed
proc worst_path_slack {pins delay} {
    if {[llength $pins] == 0} {
        return none
    }
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    set worst 1e9
    set worst_pin ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst_pin eq ""} {
        return none
    }
    return [list [format %.3f $worst] $worst_pin]
}

# Group each macro's timed input pins by function, and find its read-data registers
set groups {address data enable read_registers gate_enables}
foreach group $groups {
    set group_pins($group) {}
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend group_pins(gate_enables) [get_pins [$inst getName]/GATE]
        continue
    }
    if {![$inst isBlock]} continue
    set name [$inst getName]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        switch -regexp -- $port {
            {^[AB]_ADDR} { lappend group_pins(address) $pin }
            {^[AB]_DIN} { lappend group_pins(data) $pin }
            {^[AB]_(MEN|WEN|REN)$} { lappend group_pins(enable) $pin }
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && ![get_property $cell is_macro]} {
            lappend group_pins(read_registers) $pin
        }
    }
}

# Setup into the SRAM inputs and hold at the read-data registers, which the upper edge of the
# SRAM clock advance protects, and the other check of each group, which the lower edge protects. The enables
# of the clock gates are checked at the gate's clock.
set slack_file [open $reports/sram_slack.txt w]
puts $slack_file [format "%-16s %-6s %-6s %6s %9s  %s" group mode corner pins slack_ns worst_pin]
foreach group $groups {
    set group_pins($group) [lsort -unique $group_pins($group)]
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        lassign [worst_path_slack $group_pins($group) $delay] slack pin
        if {$pin eq ""} {
            set pin "no timed path"
        }
        puts $slack_file [format "%-16s %-6s %-6s %6d %9s  %s" ${group}_$check $mode $corner \
            [llength $group_pins($group)] $slack $pin]
    }
}
close $slack_file
puts [exec cat $reports/sram_slack.txt]

# Arrivals do not depend on the mode, so the functional run alone writes them
if {$mode ne "func"} {
    exit
}

# Register arrivals of each clock: insertion delay as the mean, skew as the spread
set register_pins [dict create]
foreach clock {clk cfg_clk} {
    dict set register_pins $clock [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
        -filter "name == CLK"] {get_full_name $pin}]
}
set clock_file [open $reports/clocks.txt w]
puts $clock_file [format "%-8s %-6s %8s %8s %8s %8s" clock corner mean_ns first_ns last_ns spread_ns]
foreach clock {clk cfg_clk} {
    set arrivals {}
    foreach pin [dict get $register_pins $clock] {
        lassign [clock_pin_arrival $pin $corner] early late
        lappend arrivals [expr {($early + $late) / 2}]
        set arrival_of($pin) [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock_mean($clock) $mean
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts $clock_file [format "%-8s %-6s %8.3f %8.3f %8.3f %8.3f" $clock $corner $mean $first $last [expr {$last - $first}]]
}
close $clock_file

# Advance of each SRAM clock pin over the mean of the registers wired to its macro
set sram_file [open $reports/sram_clocks.txt w]
puts $sram_file [format "%-44s %-6s %9s %12s %10s" pin corner arrival_ns registers_ns advance_ns]
foreach iterm [macro_clock_pins] {
    set name [[$iterm getInst] getName]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {![info exists macro_pins($name)]} {
        set macro_pins($name) [macro_registers $name]
    }
    lassign [clock_pin_arrival $pin $corner] early late
    set registers [expr {[tcl::mathop::+ {*}[lmap register $macro_pins($name) {set arrival_of($register)}]] \
        / [llength $macro_pins($name)]}]
    set advance [expr {$registers - ($early + $late) / 2}]
    puts $sram_file [format "%-44s %-6s %9.3f %12.3f %10.3f" $pin $corner [expr {($early + $late) / 2}] $registers $advance]
}
close $sram_file

# Registers at the ports: the farthest from its clock's mean
set worst 0.0
set port_registers [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
        set found [get_fanout -from $port -endpoints_only -flat]
    } else {
        set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin eq ""} continue
        set clock_pin [get_full_name $clock_pin]
        foreach clock {clk cfg_clk} {
            if {[info exists arrival_of($clock_pin)] && $clock_pin in [dict get $register_pins $clock]} {
                set worst [expr {max($worst, abs($arrival_of($clock_pin) - $clock_mean($clock)))}]
                dict set port_registers $clock_pin 1
            }
        }
    }
}
set gap_file [open $reports/port_registers.txt w]
puts $gap_file [format "corner %s port_registers %d largest_gap_ns %.3f" $corner [dict size $port_registers] $worst]
close $gap_file
puts [exec cat $reports/clocks.txt]
puts [exec cat $reports/port_registers.txt]
puts "Clock report: written to $reports"
