# Placement reports

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Unit of a cell: the top instance, and the child for the matcher
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[lindex $parts 0] eq "u_matcher" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] == 1} {
        return top
    }
    return [lindex $parts 0]
}

# Utilization of the core by cells and macros
report_design_area
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set summary [open $reports/summary.txt w]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Cell density of each region: cell area over the free row area inside its box
set density_file [open $reports/regions.txt w]
puts $density_file [format "%-18s %8s %12s %12s %8s" region cells cell_um2 rows_um2 density]
set worst_density 0.0
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set row_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box $boxes {
            set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
            set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
            if {$width > 0 && $height > 0} {
                set row_area [expr {$row_area + $width * double($height) / ($dbu * $dbu)}]
            }
        }
    }
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                incr count
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    set density [expr {$row_area > 0 ? $area / $row_area : 0}]
    set worst_density [expr {max($worst_density, $density)}]
    puts $density_file [format "%-18s %8d %12.0f %12.0f %7.1f%%" [$region getName] $count $area $row_area [expr {100 * $density}]]
}
close $density_file
puts $summary [format "worst_region_density_pct %.1f" [expr {100 * $worst_density}]]
puts [exec cat $reports/regions.txt]

# Timing at the slow corner
foreach {figure command} {setup_wns_ns {report_worst_slack -max -digits 3}
                          setup_tns_ns {report_tns -max -digits 3}
                          hold_wns_ns {report_worst_slack -min -digits 3}
                          hold_tns_ns {report_tns -min -digits 3}} {
    with_output_to_variable text $command
    puts -nonewline $text
    regexp {(-?[0-9.]+)\s*$} $text -> value
    puts $summary "$figure $value"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst setup paths by the units that they start and end in
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set pairs $key [lreplace [dict get $pairs $key] 1 1 [expr {[lindex [dict get $pairs $key] 1] + 1}]]
}
set unit_file [open $reports/worst_paths_by_unit.txt w]
puts $unit_file [format "%-50s %8s %9s  %s" "start unit -> end unit" endpoints worst_ns "worst path"]
dict for {key value} $pairs {
    lassign $value slack count start end
    puts $unit_file [format "%-50s %8d %9.3f  %s -> %s" $key $count $slack $start $end]
}
close $unit_file
puts [exec cat $reports/worst_paths_by_unit.txt]

# Constraints must reach every endpoint
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set check_file [open $reports/check_setup.txt w]
puts $check_file $setup_check
close $check_file
if {[regexp -nocase {warning} $setup_check]} {
    puts $setup_check
    error "Placement: check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Every supply pin is on its net, and both nets form one grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts $summary "open_supply_pins $open_supplies"
if {$open_supplies > 0} {
    error "Placement: $open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The scan enable tree of buffers and inverters: depth and largest fanout
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set largest 0
set buffers 0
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
    incr level
}
puts $summary "scan_enable_tree_levels $level"
puts $summary "scan_enable_tree_buffers $buffers"
puts $summary "scan_enable_largest_fanout $largest"
close $summary
puts [exec cat $reports/summary.txt]
