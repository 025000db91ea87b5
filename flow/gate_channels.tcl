# Clock gates and the pair channels of their registers

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit of a cell: the top instance, and the child for the matcher
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[lindex $parts 0] eq "u_matcher" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Sort each gate by the groups of the registers that it drives
set fenced 0
set outside 0
set spanning {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    set groups {}
    set reach 0.0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set group [$load getGroup]
        lappend groups [expr {$group eq "NULL" ? "unit" : [$group getName]}]
        lassign [$load getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set reach [expr {max($reach, $distance)}]
    }
    set groups [lsort -unique $groups]
    set channels [lsearch -all -inline $groups channel_*]
    if {[llength $channels] == 0} {
        incr outside
    } elseif {[llength $groups] == 1} {
        incr fenced
    } else {
        lappend spanning [list [$inst getName] [join $groups ,] $reach]
    }
}

# Report the sets that span a channel and another group
puts "Gate channels: $fenced gates drive registers of one pair channel alone"
puts "Gate channels: $outside gates drive no channel register"
puts "Gate channels: [llength $spanning] gates drive registers of a pair channel and of another group"
set units [dict create]
foreach entry $spanning {
    lassign $entry name groups reach
    dict incr units [unit_of $name]
    puts [format "Gate channels:   %-50s %-36s %7.1f um" $name $groups $reach]
}
dict for {unit count} $units {
    puts [format "Gate channels: %-28s %4d spanning gates" $unit $count]
}
