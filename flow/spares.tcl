# Spare cell islands

# Islands lie on a grid of SPARE_PITCH in each logic region, so that every point of the
# region is within one pitch (Manhattan) of an island, and one island sits in the middle
# of each pair channel
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set islands {}
foreach region [$block getRegions] {
    set name [$region getName]
    set logic [expr {[lsearch -exact $::env(SPARE_REGIONS) $name] >= 0}]
    set channel [string match channel_* $name]
    if {!$logic && !$channel} continue
    foreach box [$region getBoundaries] {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set width [expr {[$box xMax] - $x0}]
        set height [expr {[$box yMax] - $y0}]
        if {$channel} {
            set columns 1
            set rows 1
        } else {
            set columns [expr {int(ceil($width / double($pitch)))}]
            set rows [expr {int(ceil($height / double($pitch)))}]
        }
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {$x0 + round(($column + 0.5) * $width / $columns)}]
                set y [expr {$y0 + round(($row + 0.5) * $height / $rows)}]
                lappend islands [list $name [llength $islands] $x $y [list $x0 $y0 [$box xMax] [$box yMax]]]
            }
        }
    }
}

# Gates, then flip-flops of each clock, then tie cells
proc island_cells {region} {
    set cells $::env(SPARE_GATES)
    for {set count 0} {$count < $::env(SPARE_CLK_FLOPS)} {incr count} {
        lappend cells [list $::env(SPARE_FLOP) clk]
    }
    if {[lsearch -exact $::env(SPARE_CFG_REGIONS) $region] >= 0} {
        for {set count 0} {$count < $::env(SPARE_CFG_FLOPS)} {incr count} {
            lappend cells [list $::env(SPARE_FLOP) cfg_clk]
        }
    }
    return $cells
}

# Free stretches of the rows: rows are cut at the macros, and the registers fixed at the
# macros and ports stay where the floorplan put them
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {row x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return 0
    }
    if {[dict exists $::taken [$box yMin]]} {
        foreach span [dict get $::taken [$box yMin]] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                return 0
            }
        }
    }
    return 1
}

# Find two free rows, one above the other, inside the island's region and nearest its point
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}

proc row_at {y x width} {
    if {![dict exists $::rows_at $y]} {
        return ""
    }
    foreach row [dict get $::rows_at $y] {
        if {[row_free $row $x $width]} {
            return $row
        }
    }
    return ""
}

proc island_rows {x y widths box} {
    lassign $box low_x low_y high_x high_y
    set half [expr {([llength $widths] + 1) / 2}]
    set first [tcl::mathop::+ {*}[lrange $widths 0 $half-1]]
    set second [tcl::mathop::+ 0 {*}[lrange $widths $half end]]
    set span [expr {max($first, $second)}]
    set step [expr {20 * $::dbu}]
    set best ""
    set best_distance 0
    foreach height [lsort -integer [dict keys $::rows_at]] {
        if {$height < $low_y || $height + 2 * $::row_height > $high_y} continue
        set rise [expr {abs($height - $y)}]
        if {$best ne "" && $rise >= $best_distance} continue
        for {set start $low_x} {$start + $span <= $high_x} {incr start $step} {
            set start [expr {$start - $start % $::site_width}]
            set distance [expr {$rise + abs($start + $span / 2 - $x)}]
            if {$best ne "" && $distance >= $best_distance} continue
            set lower [row_at $height $start $first]
            if {$lower eq ""} continue
            set upper [row_at [expr {$height + $::row_height}] $start $second]
            if {$upper eq ""} continue
            set best [list $lower $upper $start $half]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Spares: no free rows in the region near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    return $best
}

# Tie one net of loads, at most TIE_FANOUT a cell
proc tie_loads {prefix master pin loads} {
    set ties {}
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $::env(TIE_FANOUT)} {
        set tie [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$index]
        set net [odb::dbNet_create $::block ${prefix}_net_$index]
        [$tie findITerm $pin] connect $net
        foreach iterm [lrange $loads $first [expr {$first + $::env(TIE_FANOUT) - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        incr index
    }
    return $ties
}

# Create each island's cells, tie their inputs and fix them in two rows
set db [ord::get_db]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] cfg_clk [[$block findBTerm cfg_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set spare_area 0
set flop_count [dict create clk 0 cfg_clk 0]
foreach island $islands {
    lassign $island region index x y box
    set prefix spare_${region}_$index
    set cells {}
    set low_loads {}
    set high_loads {}
    set number 0
    foreach item [island_cells $region] {
        lassign $item master clock
        set spare_master [$db findMaster $master]
        if {$spare_master eq "NULL"} {
            error "Spares: no cell $master"
        }
        set inst [odb::dbInst_create $block $spare_master ${prefix}_$number]
        incr number
        lappend cells $inst
        if {$clock ne ""} {
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            [$inst findITerm SCE] connect $scan_enable
            lappend low_loads [$inst findITerm D]
            lappend high_loads [$inst findITerm RESET_B]
            dict incr flop_count $clock
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low_loads $iterm
            }
        }
    }
    lappend cells {*}[tie_loads ${prefix}_tie_low sg13g2_tielo L_LO $low_loads]
    lappend cells {*}[tie_loads ${prefix}_tie_high sg13g2_tiehi L_HI $high_loads]

    # A channel's island joins the channel's fence
    set group [$block findGroup $region]
    if {$group ne "NULL"} {
        foreach inst $cells {
            $group addInst $inst
        }
    }

    # Fix the cells in place, half in each row
    set widths [lmap inst $cells {expr {[[$inst getMaster] getWidth]}}]
    lassign [island_rows $x $y $widths $box] lower upper start half
    set position 0
    foreach inst $cells width $widths {
        set row [expr {$position < $half ? $lower : $upper}]
        if {$position == 0 || $position == $half} {
            set start_x $start
        }
        set orient [$row getOrient]
        $inst setLocationOrient $orient
        $inst setLocation $start_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict lappend taken [[$row getBBox] yMin] [list $start_x [expr {$start_x + $width}]]
        incr start_x $width
        incr position
        incr spare_count
        set spare_area [expr {$spare_area + $width * [[$inst getMaster] getHeight]}]
    }
}

# Keep every spare out of the repairs. The flip-flops stay free until their clock trees
# are built, since the tree builder stops at a dont_touch sink.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $net setDoNotTouch 1
        }
    }
}
puts [format "Spares: %d islands, %d cells, %.0f um2, %d clk and %d cfg_clk flip-flops" \
    [llength $islands] $spare_count [expr {$spare_area / double($dbu * $dbu)}] \
    [dict get $flop_count clk] [dict get $flop_count cfg_clk]]
