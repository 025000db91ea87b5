# Timing, clock and area reports after the tree

set reports $::env(REPORTS_DIR)
file mkdir $reports
set summary [open $reports/summary.txt w]

# Slack at each corner
foreach corner $timing_corners {
    puts $summary [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -scene $corner]]
    puts $summary [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -scene $corner]]
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/setup_paths_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Register arrivals of each clock: insertion delay as the mean, skew as the spread
set register_pins [dict create]
foreach clock {clk cfg_clk} {
    dict set register_pins $clock [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
        -filter "name == CLK"] {get_full_name $pin}]
}
set clock_file [open $reports/clocks.txt w]
puts $clock_file [format "%-8s %-6s %8s %8s %8s %8s" clock corner mean_ns first_ns last_ns spread_ns]
set clock_mean [dict create]
foreach corner $timing_corners {
    dict for {clock pins} $register_pins {
        set arrivals {}
        foreach pin $pins {
            lassign [clock_pin_arrival $pin $corner] early late
            lappend arrivals [expr {($early + $late) / 2}]
            dict set arrival_of $corner $pin [expr {($early + $late) / 2}]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        dict set clock_mean $corner $clock $mean
        puts $clock_file [format "%-8s %-6s %8.3f %8.3f %8.3f %8.3f" $clock $corner $mean $first $last [expr {$last - $first}]]
        puts $summary [format "clock_%s_%s_mean_ns %.3f" $clock $corner $mean]
        puts $summary [format "clock_%s_%s_spread_ns %.3f" $clock $corner [expr {$last - $first}]]
    }
}
close $clock_file
report_clock_skew -digits 3 > $reports/clock_skew.txt

# SRAM clock advance over the registers wired to each macro
set sram_file [open $reports/sram_clocks.txt w]
puts $sram_file [format "%-44s %-6s %9s %12s %10s" pin corner arrival_ns registers_ns advance_ns]
set least_advance 1e9
set most_advance -1e9
foreach iterm [macro_clock_pins] {
    set name [[$iterm getInst] getName]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {![info exists macro_pins($name)]} {
        set macro_pins($name) [macro_registers $name]
    }
    foreach corner $timing_corners {
        lassign [clock_pin_arrival $pin $corner] early late
        set registers [expr {[tcl::mathop::+ {*}[lmap register $macro_pins($name) {dict get $arrival_of $corner $register}]] \
            / [llength $macro_pins($name)]}]
        set advance [expr {$registers - ($early + $late) / 2}]
        if {$corner eq [lindex $timing_corners 0]} {
            set least_advance [expr {min($least_advance, $advance)}]
            set most_advance [expr {max($most_advance, $advance)}]
        }
        puts $sram_file [format "%-44s %-6s %9.3f %12.3f %10.3f" $pin $corner [expr {($early + $late) / 2}] $registers $advance]
    }
}
close $sram_file
puts $summary [format "sram_clock_advance_slow_ns %.3f %.3f" $least_advance $most_advance]

# Registers at the ports: the farthest from its clock's mean at each corner
set port_registers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set found [get_fanout -from $port -endpoints_only -flat]
    } else {
        set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne ""} {
            lappend port_registers [get_full_name $clock_pin]
        }
    }
}
set port_registers [lsort -unique $port_registers]
foreach corner $timing_corners {
    set worst 0.0
    foreach pin $port_registers {
        foreach clock {clk cfg_clk} {
            if {[dict exists $arrival_of $corner $pin] && $pin in [dict get $register_pins $clock]} {
                set gap [expr {abs([dict get $arrival_of $corner $pin] - [dict get $clock_mean $corner $clock])}]
                set worst [expr {max($worst, $gap)}]
            }
        }
    }
    puts $summary [format "port_register_gap_%s_ns %.3f" $corner $worst]
}
puts $summary "port_registers [llength $port_registers]"

# Buffer trees of scan enable and the core reset: depth, buffers and largest fanout
proc tree_shape {net} {
    set levels 0
    set buffers 0
    set largest 0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set largest [expr {max($largest, [llength $loads])}]
            foreach iterm $loads {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $next
        incr levels
    }
    list $levels $buffers $largest
}
set trees [list scan_enable [[$block findBTerm scan_en] getNet]]
if {[info exists reset_roots]} {
    foreach root $reset_roots {
        lappend trees reset:$root [$block findNet $root]
    }
}
foreach {figure net} $trees {
    lassign [tree_shape $net] levels buffers largest
    puts $summary "tree $figure $levels levels, $buffers buffers, largest fanout $largest"
}

# Area and utilization
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    set output [$inst getFirstOutput]
    if {![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
    }
}
puts $summary "clock_tree_cells $clock_buffers"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/clocks.txt]
puts [exec cat $reports/summary.txt]
