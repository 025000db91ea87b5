# Scan chain stitching

source flow/buffer_tree.tcl

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
    while {1} {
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
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
}

# Gather the scan flip-flops of each clock
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "Scan stitch: [$inst getName] is clocked from '$port', which no chain serves"
    }
    dict lappend flops $port $inst
}

# Order flip-flops in columns from west to east, up one column and down the next
proc serpentine {insts} {
    global dbu
    set column_width [expr {$::env(SCAN_COLUMN_WIDTH) * $dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's stages go first in their chain and in stage order, so that no chain ends
# on a first stage and each first stage feeds only its second.
proc synchronizer_first {insts} {
    set stages {}
    set others {}
    foreach inst $insts {
        set name [$inst getName]
        set match 0
        foreach pattern $::env(SYNCHRONIZER_CELLS) {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {$match} {
            lappend stages [list $name $inst]
        } else {
            lappend others $inst
        }
    }
    return [concat [lmap item [lsort -dictionary -index 0 $stages] {lindex $item 1}] $others]
}

# Split the core clock's flip-flops into bands from south to north, one chain each
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_height [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} [dict get $flops clk]]
set per_chain [expr {int(ceil([llength $by_height] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [serpentine $band]
}
lappend chains [serpentine [dict get $flops cfg_clk]]

# Put the synchronizers at the head of the chain of their clock
set chains [lreplace $chains 0 0 [synchronizer_first [lindex $chains 0]]]
set chains [lreplace $chains end end [synchronizer_first [lindex $chains end]]]

# Connect scan input, flip-flop to flip-flop, and the last flip-flop to the scan output
set extra_nets 0
set chain 0
# Record each chain in order, for the shift simulation
set order_file [open $::env(RESULTS_DIR)/scan_order.txt w]
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${chain}_net_$extra_nets"]
            incr extra_nets
        }
        set previous [$output getNet]
    }

    # The scan output is driven by a port buffer from a tie cell: move the buffer's input
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
        }
        $bterm disconnect
        $bterm connect $previous
    }
    foreach inst $order {
        puts $order_file "$chain [$inst getName]"
    }
    puts [format "Scan stitch: chain %d on %-7s %5d flip-flops, %s to %s" $chain \
        [expr {$chain == $::env(CONFIG_SCAN_CHAIN) ? "cfg_clk" : "clk"}] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $order_file

# Build the scan enable tree
set db [ord::get_db]
lassign [build_buffer_tree [[$block findBTerm scan_en] getNet] scan_enable $::env(SCAN_ENABLE_LEAF_BUFFER) \
    $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT)] tree_nets tree_buffers level

# Keep the tree as built: repairs would otherwise chain its buffers and shrink them
set_dont_touch [get_nets [concat scan_en $tree_nets]]
set_dont_touch [get_cells scan_enable_buffer_*]
puts "Scan stitch: scan enable tree of $tree_buffers buffers in $level levels"
