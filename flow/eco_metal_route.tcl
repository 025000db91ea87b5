# Metal-only ECO routing with the other wires held

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(RESULTS_DIR)/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc read_lines {file_name} {
    set handle [open $file_name]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -exact $lines ""]
}

# Changed nets, and those of them that only gain pins, with their new pins
set rerouted [dict create]
foreach name [read_lines $::env(RESULTS_DIR)/rerouted_nets.txt] {
    dict set rerouted $name 1
}
set extended [dict create]
foreach line [read_lines $::env(RESULTS_DIR)/extended_nets.txt] {
    dict set extended [lindex $line 0] [lrange $line 1 end]
}

# Spare pins were never wired, so the start's wires may run over them. Look for Metal1
# and Metal2 wiring of other nets within a micron of each spare pin of a changed net.
set margin $dbu
set bucket [expr {20 * $dbu}]
set windows [dict create]
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        set box [$iterm getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $window 0] / $bucket}]} {$x <= [lindex $window 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $window 1] / $bucket}]} {$y <= [lindex $window 3] / $bucket} {incr y} {
                dict lappend windows $x,$y $window
            }
        }
    }
}

proc near_spare_pin {x1 y1 x2 y2} {
    for {set x [expr {$x1 / $::bucket}]} {$x <= $x2 / $::bucket} {incr x} {
        for {set y [expr {$y1 / $::bucket}]} {$y <= $y2 / $::bucket} {incr y} {
            if {![dict exists $::windows $x,$y]} continue
            foreach window [dict get $::windows $x,$y] {
                lassign $window left bottom right top
                if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A wire's shapes as rectangles and vias at their origins
proc wire_shapes {wire} {
    set shapes {}
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list $via [expr {[$shape xMin] - [[$via getBBox] xMin]}] \
                [expr {[$shape yMin] - [[$via getBBox] yMin]}]]
        } else {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc shape_layers {item} {
    if {[llength $item] == 3} {
        set via [lindex $item 0]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[lindex $item 0] getName]]
}

proc hold_shapes {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        odb::dbSBox_create $special {*}$item NONE
    }
    lappend ::held_wires $special
}

# Make every other net special, with its shapes as special wires. The router then keeps
# them as they are and checks the new wires against them. A net near a spare pin is routed
# again instead, if it is no clock net and has no wiring on Metal5 or above.
set low_layers {Metal1 Metal2}
set held_layers {Metal5 TopMetal1 TopMetal2}
set held 0
set held_wires {}
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $rerouted $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr held
        continue
    }
    set shapes [wire_shapes $wire]
    set near 0
    set high 0
    foreach item $shapes {
        set layers [shape_layers $item]
        if {[lindex $layers end] in $held_layers} {
            set high 1
        }
        if {!$near && [lindex $layers 0] in $low_layers} {
            if {[llength $item] == 5} {
                set near [near_spare_pin {*}[lrange $item 1 4]]
            }
        }
    }
    if {$near && !$high && [$net getSigType] ne "CLOCK"} {
        odb::dbWire_destroy $wire
        lappend moved $name
        continue
    }
    hold_shapes $net $shapes
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# Shapes of a wire that join one of its pins on layers up to a routing level, by index
proc metal_boxes {item} {
    set boxes {}
    if {[llength $item] == 5} {
        lassign $item layer x1 y1 x2 y2
        return [list [list [$layer getRoutingLevel] $x1 $y1 $x2 $y2]]
    }
    lassign $item via x y
    foreach box [$via getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0} {
            lappend boxes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc boxes_meet {first second} {
    lassign $first level1 ax1 ay1 ax2 ay2
    lassign $second level2 bx1 by1 bx2 by2
    return [expr {$level1 == $level2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc pin_component {shapes pin_boxes top_level} {
    set boxes {}
    foreach item $shapes {
        set item_boxes [metal_boxes $item]
        set highest [tcl::mathfunc::max {*}[lmap box $item_boxes {lindex $box 0}]]
        lappend boxes [expr {$highest <= $top_level ? $item_boxes : {}}]
    }
    set reached {}
    set queue {}
    set index -1
    foreach item_boxes $boxes {
        incr index
        foreach box $item_boxes {
            set at_pin 0
            foreach pin_box $pin_boxes {
                if {[lindex $box 0] <= 2 && [boxes_meet $box [list [lindex $box 0] {*}$pin_box]]} {
                    set at_pin 1
                }
            }
            if {$at_pin} {
                lappend reached $index
                lappend queue $index
                break
            }
        }
    }
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set index -1
        foreach item_boxes $boxes {
            incr index
            if {$index in $reached} continue
            set joined 0
            foreach box $item_boxes {
                foreach other [lindex $boxes $current] {
                    if {[boxes_meet $box $other]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                lappend reached $index
                lappend queue $index
            }
        }
    }
    return $reached
}

# A changed net that kept all its pins keeps its wiring too. In this session its old
# wiring is held as its own special wiring, its old pins are taken off it, and a tap pin
# at a segment end of Metal2 to Metal4 stands in for them, so that the router draws only
# the branch from each new pin to the old wiring.
set taps 0
set old_pins [dict create]
set pin_blockages 0
set pin_obstructions {}
dict for {name new_pins} $extended {
    set net [$block findNet $name]
    set pin_boxes {}
    set driver_boxes {}
    set shapes [wire_shapes [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    set new_boxes {}
    set old_boxes {}
    foreach iterm [$net getITerms] {
        set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
        if {$pin in $new_pins} {
            lappend new_boxes [$iterm getBBox]
        } else {
            dict set old_pins $pin $name
            set box [$iterm getBBox]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$iterm isOutputSignal]} {
                set driver_boxes [list [lindex $pin_boxes end]]
            }
            lappend old_boxes [list [expr {[$box xMin] - $dbu / 2}] [expr {[$box yMin] - $dbu / 2}] \
                [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMax] + $dbu / 2}]]
            $iterm disconnect
        }
    }

    # Metal1 and Via1 at the old pins are held as blockages, which the router doesn't check
    # against the pins they meet
    set kept {}
    foreach item $shapes {
        if {[llength $item] == 3} {
            lassign $item via x y
            set at_pin [expr {[[$via getBottomLayer] getName] eq "Metal1"}]
            set bounds [$via getBBox]
            set box [list [expr {$x + [$bounds xMin]}] [expr {$y + [$bounds yMin]}] [expr {$x + [$bounds xMax]}] [expr {$y + [$bounds yMax]}]]
        } else {
            set at_pin [expr {[[lindex $item 0] getName] eq "Metal1"}]
            set box [lrange $item 1 4]
        }
        set touches 0
        foreach old $old_boxes {
            if {[lindex $box 0] < [lindex $old 2] && [lindex $box 2] > [lindex $old 0] &&
                [lindex $box 1] < [lindex $old 3] && [lindex $box 3] > [lindex $old 1]} {
                set touches 1
            }
        }
        if {!$at_pin || !$touches} {
            lappend kept $item
            continue
        }
        if {[llength $item] == 5} {
            lappend pin_obstructions [odb::dbObstruction_create $block {*}$item]
            incr pin_blockages
            continue
        }
        foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            set absolute [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            if {[$layer getName] in {Metal1 Via1}} {
                lappend pin_obstructions [odb::dbObstruction_create $block $layer {*}$absolute]
                incr pin_blockages
            } else {
                lappend kept [list $layer {*}$absolute]
            }
        }
    }
    hold_shapes $net $kept
    foreach bterm [$net getBTerms] {
        error "ECO: kept net $name has a port"
    }
    # Tap the end of a segment that lower layers already join to an old pin, so that the
    # new gate shares that pin's gate or diffusion area at the tap's layer, and the branch
    # starts at a node of the old wiring. The nearest end joined to the driver is taken
    # unless one joined to a load lies over 100 um nearer, because only the driver's
    # diffusion keeps the old wiring out of the new gate's antenna ratio.
    set choice [dict create]
    foreach {kind boxes} [list driver $driver_boxes pin $pin_boxes] {
    set best ""
    set best_distance 0
    set index -1
    set components [dict create]
    foreach item $shapes {
        incr index
        if {[llength $item] != 5} continue
        lassign $item layer x1 y1 x2 y2
        if {[$layer getName] ni {Metal2 Metal3 Metal4}} continue
        set width [$layer getWidth]
        if {min($x2 - $x1, $y2 - $y1) != $width} continue
        set level [$layer getRoutingLevel]
        if {![dict exists $components $level]} {
            dict set components $level [pin_component $shapes $boxes $level]
        }
        if {$index ni [dict get $components $level]} continue
        set half [expr {$width / 2}]
        if {$x2 - $x1 > $y2 - $y1} {
            set ends [list [list $x1 $y1 [expr {$x1 + $width}] $y2] [list [expr {$x2 - $width}] $y1 $x2 $y2]]
        } else {
            set ends [list [list $x1 $y1 $x2 [expr {$y1 + $width}]] [list $x1 [expr {$y2 - $width}] $x2 $y2]]
        }
        foreach end $ends {
            lassign $end ex1 ey1 ex2 ey2
            foreach box $new_boxes {
                set dx [expr {max(0, max($ex1 - [$box xMax], [$box xMin] - $ex2))}]
                set dy [expr {max(0, max($ey1 - [$box yMax], [$box yMin] - $ey2))}]
                if {$best eq "" || $dx + $dy < $best_distance} {
                    set best [list $layer {*}$end]
                    set best_distance [expr {$dx + $dy}]
                }
            }
        }
    }
    dict set choice $kind [list $best $best_distance]
    }
    lassign [dict get $choice driver] best best_distance
    lassign [dict get $choice pin] nearest nearest_distance
    if {$best eq "" || ($nearest ne "" && $nearest_distance < $best_distance - 100 * $dbu)} {
        set best $nearest
        set best_distance $nearest_distance
    }
    puts [format "ECO: %s tapped on %s at %.0f um from its new pins" $name [[lindex $best 0] getName] [expr {$best_distance / double($dbu)}]]
    if {$best eq ""} {
        error "ECO: kept net $name has no wire segment on Metal2 to Metal4 joined to a pin for a tap"
    }
    set tap [odb::dbBTerm_create $net eco_tap_$taps]
    $tap setIoType INPUT
    set tap_pin [odb::dbBPin_create $tap]
    odb::dbBox_create $tap_pin {*}$best
    $tap_pin setPlacementStatus PLACED
    incr taps
}
set net_file [open $::env(RESULTS_DIR)/moved_nets.txt w]
puts $net_file [join $moved \n]
close $net_file
puts "ECO: $held nets held as special wiring, [llength $moved] nets near spare pins routed again, [dict size $rerouted] changed nets to route, $taps of them joined to their kept wiring, $pin_blockages blockages at their old pins"

# Route the changed nets on Metal2 to Metal4, since Metal5 and above are held
set top_layer $::env(METAL_ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment $top_layer $::env(UPPER_ADJUSTMENT)
global_route -verbose
# Antennas are cured by metal bridges alone, since a metal-only change adds no diode
set cell_count [llength [$block getInsts]]
detailed_route -output_drc $reports/drc.rpt -verbose 1 -bridge_antennas \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer
if {[llength [$block getInsts]] != $cell_count} {
    error "ECO: the router added [expr {[llength [$block getInsts]] - $cell_count}] cells"
}
set violations [detailed_route_num_drvs]

# A kept net's held wiring meets the old pins that this session took off it. The router
# reports those meetings, which vanish once the pins are joined again, so only a violation
# with any other source counts.
set artefacts 0
set report [open $reports/drc.rpt]
set sources {}
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set net_names [regexp -all -inline {net:\S+} $sources]
    set pins [regexp -all -inline {iterm:\S+} $sources]
    set kept [expr {[llength $net_names] == 1}]
    set net_name [string range [lindex $net_names 0] 4 end]
    if {![dict exists $extended $net_name] || [llength $net_names] + [llength $pins] != [llength $sources]} {
        set kept 0
    }
    foreach pin $pins {
        set pin [string range $pin 6 end]
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
            set kept 0
        }
    }
    incr artefacts $kept
}
close $report
if {$violations > 20000} {
    error "ECO: $violations router violations, more than the report holds"
}
puts "ECO: $violations router violations, $artefacts of them between kept nets' held wiring and their own old pins"
set violations [expr {$violations - $artefacts}]

# Drop the held copies, some of which DEF can't express, and the blockages before the routed
# nets are written
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
foreach blockage $pin_obstructions {
    odb::dbObstruction_destroy $blockage
}
write_def $::env(RESULTS_DIR)/rerouted.def
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $violations"
puts $summary "router_violations_at_old_pins $artefacts"
puts $summary "kept_nets_joined $taps"
close $summary
if {$violations > 0} {
    error "ECO: $violations router violations on the changed nets"
}
