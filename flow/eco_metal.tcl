# Metal-only ECO on spare cells

source flow/read_libraries.tcl
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Record every cell's master, place and orientation, for the check after routing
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

# Windows a micron around each spare's signal pins, in 20 um buckets
set margin $dbu
set bucket [expr {20 * $dbu}]
set windows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $name $own]
        for {set x [expr {[lindex $window 0] / $bucket}]} {$x <= [lindex $window 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $window 1] / $bucket}]} {$y <= [lindex $window 3] / $bucket} {incr y} {
                dict lappend windows $x,$y $window
            }
        }
    }
}

# A spare pin under Metal1 or Metal2 of a clock net, or of a net that also runs on Metal5 or
# above, can't be reached without moving held wiring, so that spare is not taken
set low_layers {Metal1 Metal2}
set held_layers {Metal5 TopMetal1 TopMetal2}
set blocked [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set low {}
    set fixed [expr {[$net getSigType] eq "CLOCK"}]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $held_layers} {
                set fixed 1
            }
        }
        if {[lindex $layers 0] in $low_layers} {
            lappend low [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {!$fixed} continue
    set net_name [$net getName]
    foreach box $low {
        lassign $box x1 y1 x2 y2
        for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket} {incr x} {
            for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket} {incr y} {
                if {![dict exists $windows $x,$y]} continue
                foreach window [dict get $windows $x,$y] {
                    lassign $window left bottom right top spare own
                    if {$own ne $net_name && $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
                        dict set blocked $spare $net_name
                    }
                }
            }
        }
    }
}
puts "ECO: [dict size $blocked] spares not taken, their pins under held wiring"

# Gather the free spares by master, and the flip-flops also by clock
set free_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    if {[dict exists $blocked $name]} continue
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

# Record a net's pins when it is first touched, before the change
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc eco_touch {net} {
    if {![dict exists $::eco_touched [$net getName]]} {
        dict set ::eco_touched [$net getName] [net_pins $net]
    }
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
        eco_touch $old
        eco_touch $net
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $old
        }
        dict set ::net_alias $net_name $old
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
    eco_touch $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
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
    eco_touch $net
    set old [odb::dbNet_create $::block [eco_name $old_name]]
    eco_touch $old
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
}

proc eco_summary {used removed} {
    puts "ECO: $used spares used, $removed cells removed"
}

# Apply the patch
set ::spares_used {}
source $::env(ECO_PATCH)

# A drive-1 source can't carry a new branch of several hundred microns within the slew
# limit on Metal2 to Metal4 alone (4 pins over it at 1.1 mm). Such a load is driven through
# a spare buf_4 next to the source instead, where one is at less than half the distance.
set buffer_reach [expr {$::env(SPARE_BUFFER_REACH) * $dbu}]
set buffers 0
foreach {name spare} $::spare_of {
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *_tie_* [$net getName]] || [$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        lassign [$spare getLocation] load_x load_y
        set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        if {$distance <= $buffer_reach} continue
        set buffer_name eco3_buffer_$buffers
        if {[catch {eco_spare sg13g2_buf_4 $buffer_name [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]}]} {
            continue
        }
        set buffer [dict get $::spare_of $buffer_name]
        lassign [$buffer getLocation] buffer_x buffer_y
        if {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) > $distance / 2} {
            set ::spares_used [lrange $::spares_used 0 end-1]
            dict unset ::spare_of $buffer_name
            dict lappend ::free_spares sg13g2_buf_4 $buffer
            $buffer setDoNotTouch 1
            continue
        }
        eco_net ${buffer_name}_net
        eco_connect [$spare getName] [[$iterm getMTerm] getName] ${buffer_name}_net
        eco_connect $buffer_name A [$net getName]
        eco_connect $buffer_name X ${buffer_name}_net
        puts [format "ECO: %s/%s driven through %s, %.0f um from its source %s" [$spare getName] \
            [[$iterm getMTerm] getName] [$buffer getName] [expr {$distance / double($dbu)}] [[$driver getInst] getName]]
        incr buffers
    }
}

# A start net that takes new loads beyond the fanout limit hands them, and its old loads
# nearest to them, to a spare buf_4 among them, until the net has 8 loads again
set fanout_limit 8
set spare_cells [dict values $::spare_of]
set crowded {}
foreach spare $spare_cells {
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *_tie_* [$net getName]] || [$net getSigType] eq "CLOCK"} continue
        if {[lsearch -exact $crowded $net] < 0} {
            lappend crowded $net
        }
    }
}
foreach net $crowded {
    set new_loads {}
    set old_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[lsearch -exact $spare_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        } else {
            lappend old_loads $iterm
        }
    }
    set count [expr {[llength $new_loads] + [llength $old_loads] + [llength [$net getBTerms]]}]
    if {$count <= $fanout_limit || [llength $new_loads] == 0} continue

    # Place the buffer at the new loads and give it the nearest old loads too
    set x 0
    set y 0
    foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double($dbu) / [llength $new_loads]}]
        set y [expr {$y + $load_y / double($dbu) / [llength $new_loads]}]
    }
    set buffer_name eco3_buffer_$buffers
    eco_spare sg13g2_buf_4 $buffer_name $x $y
    set buffer [dict get $::spare_of $buffer_name]
    lassign [$buffer getLocation] buffer_x buffer_y
    set ranked {}
    foreach iterm $old_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend ranked [list [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}] $iterm]
    }
    set moved [expr {$count - $fanout_limit + 1}]
    set handed $new_loads
    foreach item [lsort -real -index 0 $ranked] {
        if {[llength $handed] >= $moved} break
        lappend handed [lindex $item 1]
    }
    eco_net ${buffer_name}_net
    foreach iterm $handed {
        eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] ${buffer_name}_net
    }
    eco_connect $buffer_name A [$net getName]
    eco_connect $buffer_name X ${buffer_name}_net
    puts [format "ECO: %s had %d loads, %d of them now behind %s" [$net getName] $count [llength $handed] [$buffer getName]]
    incr buffers
}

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

proc wire_on_held_layers {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getName] in {Metal5 TopMetal1 TopMetal2}} {
            return 1
        }
    }
    return 0
}

# A net with wiring on Metal5 that kept all its pins keeps its wiring too, and only its new
# pins are joined to it. Every other net whose pins changed loses its wiring.
set rerouted {}
set extended {}
dict for {name pins_before} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    set pins_after [net_pins $net]
    set kept [expr {$wire ne "NULL" && [llength $pins_after] > [llength $pins_before] && [wire_on_held_layers $wire]}]
    foreach pin $pins_before {
        if {$pin ni $pins_after} {
            set kept 0
        }
    }
    if {$kept} {
        lappend extended [list $name {*}[lmap pin $pins_after {expr {$pin in $pins_before ? [continue] : $pin}}]]
    } elseif {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "ECO: [llength $::spares_used] spares connected, [llength $rerouted] nets to reroute, [llength $extended] of them with their wiring kept"

# Hand the patched layout to the routing session, which holds every other wire
write_def $::env(RESULTS_DIR)/patched.def
set net_file [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
puts $net_file [join $rerouted \n]
close $net_file
set net_file [open $::env(RESULTS_DIR)/extended_nets.txt w]
puts $net_file [join $extended \n]
close $net_file
set cell_file [open $::env(RESULTS_DIR)/start_cells.txt w]
dict for {name cell} $cells_before {
    puts $cell_file [list $name {*}$cell]
}
close $cell_file
set summary [open $reports/patch_summary.txt w]
puts $summary "eco_cells_added 0"
puts $summary "eco_spares_used [llength $::spares_used]"
puts $summary "eco_nets_rerouted [llength $rerouted]"
close $summary
