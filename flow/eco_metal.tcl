# Metal-only ECO on spare cells

set timing_corners $::env(CORNERS)
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Changed nets route on Metal2 to Metal4 only, since Metal5 and above are held
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(METAL_ECO_TOP_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(METAL_ECO_TOP_LAYER) $::env(UPPER_ADJUSTMENT)

# Record every cell's master, place and orientation, to show at the end that none changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Follow a clock pin back through the tree to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Gather the free spares by master, and the flip-flops also by clock
set free_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    set key [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
        append key /[clock_port [[$inst findITerm CLK] getNet]]
    }
    dict lappend free_spares $key $inst
}

# Patch procedures. A new cell's name stands for the spare that takes its place.
set ::spare_of [dict create]
set ::eco_touched [dict create]
set ::net_alias [dict create]

proc eco_name {name} {
    return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_find_net {name} {
    if {[dict exists $::net_alias $name]} {
        return [dict get $::net_alias $name]
    }
    set net [$::block findNet [eco_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "ECO: net $name not found"
    }
    return $net
}

proc eco_find_inst {name} {
    if {[dict exists $::spare_of $name]} {
        return [dict get $::spare_of $name]
    }
    set inst [$::block findInst [eco_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO: instance $name not found"
    }
    return $inst
}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_net {name} {
    odb::dbNet_create $::block [eco_name $name]
}

proc eco_cell {master name x y} {
    error "ECO: a metal-only change adds no cell ($master $name)"
}

proc eco_remove {name} {
    error "ECO: a metal-only change removes no cell ($name)"
}

# Take the nearest free spare of the master, and of the clock for a flip-flop
proc eco_spare {master name x y {clock ""}} {
    set key [expr {$clock eq "" ? $master : "$master/$clock"}]
    if {![dict exists $::free_spares $key] || [llength [dict get $::free_spares $key]] == 0} {
        error "ECO: no free spare $key for $name"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $key] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x / double($::dbu) - $x) + abs($spare_y / double($::dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ::free_spares $key [lsearch -all -inline -not -exact [dict get $::free_spares $key] $best]
    dict set ::spare_of $name $best
    $best setDoNotTouch 0
    lappend ::spares_used [list $name [$best getName] $master $best_distance]
}

# Move a pin onto a net. Reset and clock tree nets are dont_touch: lift it for the one change.
proc eco_connect {inst_name pin net_name} {
    set net [eco_find_net $net_name]
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $pin on $inst_name"
    }
    set old [$iterm getNet]

    # A spare flip-flop's output keeps its scan chain net, which takes the new loads
    if {$old ne "NULL" && [$iterm isOutputSignal] && ![string match *_tie_* [$old getName]]} {
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $old
        }
        dict set ::net_alias $net_name $old
        eco_touch $old
        return
    }
    if {$old ne "NULL"} {
        if {$old eq $net} return
        eco_touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    eco_touch $net
}

proc eco_reconnect {inst_name pin net_name} {
    eco_connect $inst_name $pin $net_name
}

# A spare input tied low stays on its island's tie; a high one moves to the island's tiehi
proc eco_tie {inst_name pin value} {
    set inst [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {![regexp {^(spare_.*)_[0-9]+$} [$inst getName] -> island]} {
        error "ECO: constant input $inst_name/$pin of a cell that is not a spare"
    }
    set net_name [expr {$value ? "${island}_tie_high_net_0" : "${island}_tie_low_net_0"}]
    set current [$iterm getNet]
    if {$current ne "NULL" && [string match "${island}_tie_[expr {$value ? "high" : "low"}]_net_*" [$current getName]]} {
        return
    }
    eco_connect [$inst getName] $pin $net_name
}

proc eco_split {net_name old_name} {
    set net [eco_find_net $net_name]
    set old [odb::dbNet_create $::block [eco_name $old_name]]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $old
            incr moved
        }
    }
    if {$moved != 1} {
        error "ECO: net $net_name has $moved drivers"
    }
    eco_touch $net
    eco_touch $old
}

proc eco_summary {used removed} {
    puts "ECO: $used spares used, $removed cells removed"
}

# Apply the patch
set ::spares_used {}
global_route -start_incremental
source $::env(ECO_PATCH)
dict for {name spare} $::spare_of {
    $spare setDoNotTouch 1
}
set spare_report [open $reports/spares_used.txt w]
puts $spare_report [format "%-48s %-24s %-20s %s" cell spare master distance_um]
foreach item $::spares_used {
    lassign $item name spare master distance
    puts $spare_report [format "%-48s %-24s %-20s %.0f" $name $spare $master $distance]
}
close $spare_report

# Reroute every net whose pins changed, on the lower layers
set rerouted 0
dict for {name unused} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "ECO: [llength $::spares_used] spares connected, $rerouted nets to reroute"
# The router in detail keeps the full stack: at a top layer of Metal4 it counts the start's
# own Metal5 wires as 19,355 violations (run 19)
detailed_route -output_drc $reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "ECO: $violations router violations, $antennas antenna violations"

# Show that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "ECO: cell $name added"
        incr changed
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "ECO: cell $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "ECO: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
    incr changed
}
if {$changed} {
    error "ECO: $changed cells differ from the start in a metal-only change"
}

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
write_verilog $::env(RESULTS_DIR)/route.v

# Time the extracted layout as the other revisions do
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
set summary [open $reports/summary.txt a]
puts $summary "eco_cells_added 0"
puts $summary "eco_spares_used [llength $::spares_used]"
puts $summary "eco_nets_rerouted $rerouted"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
