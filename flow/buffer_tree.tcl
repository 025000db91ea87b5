# Buffer trees for large nets

# Group loads by place, at most size to a group, walking the rows of a grid in turn
proc group_loads {loads size} {
    global dbu
    set cell [expr {$::env(SCAN_ENABLE_GRID) * $dbu}]
    set keyed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set row [expr {int($y / $cell)}]
        set column [expr {int($x / $cell)}]
        lappend keyed [list [expr {$row % 2 ? -$column : $column}] $row $x $y $iterm]
    }
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    }
    return $groups
}

# Drive the loads of a net through a tree: each group behind a buffer at its centre, level by
# level up to the net's driver. Returns the new nets, with the buffers named PREFIX_buffer_*.
proc build_buffer_tree {root_net prefix leaf_cell cell fanout} {
    global block db
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set level 0
    set count 0
    set nets {}
    while {[llength $loads] > $fanout} {
        set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $cell}]]
        set next {}
        foreach group [group_loads $loads $fanout] {
            set x 0
            set y 0
            foreach item $group {
                set x [expr {$x + [lindex $item 2]}]
                set y [expr {$y + [lindex $item 3]}]
            }
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$count"]
            set net [odb::dbNet_create $block "${prefix}_net_${level}_$count"]
            $buffer setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 4]
                $iterm disconnect
                $iterm connect $net
            }
            set input [$buffer findITerm A]
            $input connect $root_net
            lappend next $input
            lappend nets [$net getName]
            incr count
        }
        set loads $next
        incr level
    }
    return [list $nets $count $level]
}
