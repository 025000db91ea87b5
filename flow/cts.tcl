# Clock trees and timing repair

set timing_corners $::env(CORNERS)
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate vias at their LEF resistance. With the platform's 2 ohms the trees balanced on
# estimates came out 0.17 ns apart once extracted, because the clk tree's leaves pass more
# via stacks than cfg_clk's.
source flow/via_estimates.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on the trunk layer. On the default clock estimate, which is close to
# Metal2, trunks across the die came out 1 ns slower at global route than at the tree.
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set slow [lindex $timing_corners 0]

# Drop the regions and fences, whose cells are placed. The legalizer keeps every cell of no
# group out of a fence, whatever its type, so the tree's buffers for the registers under the
# bank pins stood outside the pair channels, across a strip, and those registers came up to
# 1.6 ns late.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Leave scan enable free for the repairs, as in placement
unset_case_analysis [get_ports scan_en]

# Find the gates that drive the reset pins, through buffers and inverters
source flow/buffer_tree.tcl
set reset_count [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    # Skip the reset pins that are tied off
    if {$driver ne "" && [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
    dict incr reset_count [$net getName]
}

# Replace the repair's buffer chains on each large reset net by a tree of its own, kept from
# the repairs. The chains left some recovery paths 1.2 ns short.
set tree_index 0
set reset_roots {}
dict for {root_name count} $reset_count {
    if {$count < $::env(RESET_TREE_MIN_LOADS)} continue
    set reset_root [$block findNet $root_name]
    set leaves {}
    set old_buffers {}
    set inverted_leaves 0
    set level_nets [list [list $reset_root 0]]
    while {[llength $level_nets] > 0} {
        set next {}
        foreach item $level_nets {
            lassign $item net inverted
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                    lappend old_buffers $inst
                    lappend next [list [[$inst getFirstOutput] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                } else {
                    lappend leaves $iterm
                    incr inverted_leaves $inverted
                }
            }
        }
        set level_nets $next
    }
    if {$inverted_leaves > 0} {
        puts "Clock tree: reset net $root_name kept, $inverted_leaves loads take it inverted"
        continue
    }
    foreach iterm $leaves {
        $iterm disconnect
        $iterm connect $reset_root
    }
    foreach inst $old_buffers {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    lassign [build_buffer_tree $reset_root reset_$tree_index $::env(RESET_LEAF_BUFFER) $::env(RESET_BUFFER) \
        $::env(CTS_CLUSTER_SIZE)] reset_nets reset_buffers reset_levels
    set root_buffer [insert_buffer -buffer_cell $::env(RESET_ROOT_BUFFER) -net [get_nets $root_name] \
        -buffer_name reset_${tree_index}_buffer_root -net_name reset_${tree_index}_net_root]
    set_dont_touch [get_nets [concat $root_name $reset_nets]]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]
    set_dont_touch [get_cells reset_${tree_index}_buffer_*]
    puts "Clock tree: reset tree $tree_index of $reset_buffers buffers in $reset_levels levels for\
        [llength $leaves] loads of $root_name, [llength $old_buffers] buffers removed"
    lappend reset_roots $root_name
    incr tree_index
}
detailed_placement

# Take the SRAM clock pins off the clock, so that the tree is built for the registers alone
set sram_clock_pins [macro_clock_pins]
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins set aside"

# Build both trees under the fanout limit
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc place_clock_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Give the SRAMs a tree of their own from the clk port. With fewer levels than the register
# tree it reaches them about 0.8 ns earlier, which the read paths and the macros' long input
# hold times need. A tap on the register tree was too late or too far at most macros.
set port_net [[$block findBTerm clk] getNet]
set sram_root [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
$sram_root setLocation $port_x [expr {$port_y + 20 * $dbu}]
$sram_root setPlacementStatus PLACED

# Group the macro clock pins that lie close together: the two banks of a pair, which face
# one channel, and the ports of one two-port macro
set reach [expr {$::env(SRAM_LEAF_REACH) * $dbu}]
set leaf_groups {}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $leaf_groups]} {incr index} {
        lassign [lindex $leaf_groups $index] group_x group_y members
        if {abs($group_x - $x) + abs($group_y - $y) <= $reach} {
            lappend members $iterm
            set leaf_groups [lreplace $leaf_groups $index $index [list $group_x $group_y $members]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend leaf_groups [list $x $y [list $iterm]]
    }
}

# Drive each group from a leaf buffer at the centre of its pins, in the pair channel
set leaf_index 0
set leaf_buffers {}
foreach item $leaf_groups {
    lassign $item group_x group_y members
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set leaf [odb::dbInst_create $block [$db findMaster $::env(SRAM_LEAF_BUFFER)] sram_clock_leaf_$leaf_index]
    set leaf_net [odb::dbNet_create $block sram_clock_leaf_net_$leaf_index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $sram_net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $members {
        $iterm connect $leaf_net
    }
    place_clock_cell $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    lappend leaf_buffers sram_clock_leaf_$leaf_index
    incr leaf_index
}
detailed_placement
puts "Clock tree: [llength $leaf_buffers] SRAM leaf buffers for [llength $sram_clock_pins] clock pins"

# Build the trunk from the root to the leaf buffers, which stay as placed
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Judge the trees on global routes. The placement estimate put the leaf wires, which route
# on Metal2 and Metal3, on the trunk layer, and the routed clk tree came out 0.14 ns later
# than estimated while cfg_clk did not.
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)

proc estimate_clock_wires {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Advance of each macro's clock over the mean of the registers wired to it
proc sram_advance {corner} {
    global sram_registers
    set advance [dict create]
    foreach iterm [macro_clock_pins] {
        set name [[$iterm getInst] getName]
        if {![dict exists $sram_registers $name]} {
            dict set sram_registers $name [macro_registers $name]
        }
        lassign [clock_pin_arrival "$name/[[$iterm getMTerm] getName]" $corner] early late
        set gap [expr {[mean_arrival [dict get $sram_registers $name] $corner] - ($early + $late) / 2}]
        if {![dict exists $advance $name] || $gap < [dict get $advance $name]} {
            dict set advance $name $gap
        }
    }
    return $advance
}

proc report_advance {advance} {
    set values [dict values $advance]
    puts [format "Clock tree: SRAM clocks %.3f to %.3f ns ahead of their registers" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc insert_delay {where name} {
    global delay_buffers
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) {*}$where -buffer_name $name -net_name $name]
    lappend delay_buffers [get_full_name $buffer]
    return [$::block findInst [get_full_name $buffer]]
}

# Delay the register tree at its root until no macro is less than the aim ahead
set register_root [lindex [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $sram_root ? $iterm : [continue]}
}] 0]
set sram_registers [dict create]
set delay_buffers {}
set aim $::env(SRAM_CLOCK_ADVANCE)
set step $::env(CLOCK_DELAY_STEP)
estimate_clock_wires
set advance [sram_advance $slow]
report_advance $advance
while {[tcl::mathfunc::min {*}[dict values $advance]] < $aim} {
    set pin "[[$register_root getInst] getName]/[[$register_root getMTerm] getName]"
    set buffer [insert_delay [list -load_pins [get_pins $pin]] clk_delay]
    set register_root [$buffer findITerm A]
    detailed_placement
    estimate_clock_wires
    set advance [sram_advance $slow]
    report_advance $advance
}

# Then delay each macro that runs ahead of the window, by a buffer at its clock pins
for {set round 0} {$round < 3} {incr round} {
    set delayed 0
    dict for {name gap} $advance {
        if {$gap <= $::env(SRAM_CLOCK_ADVANCE_MAX)} continue
        set pins [get_pins -of_objects [get_cells $name] -filter "name == A_CLK || name == B_CLK"]
        lassign [[[$block findInst $name] findITerm A_CLK] getAvgXY] found pin_x pin_y
        set buffer [insert_delay [list -load_pins $pins -location [list [expr {$pin_x / double($dbu)}] \
            [expr {$pin_y / double($dbu)}]]] sram_clock_delay]
        lassign [[$buffer findITerm A] getAvgXY] found leaf_x leaf_y
        place_clock_cell $buffer $pin_x [expr {($pin_y + $leaf_y) / 2}]
        incr delayed
    }
    if {$delayed == 0} break
    detailed_placement
    estimate_clock_wires
    set advance [sram_advance $slow]
    report_advance $advance
}

# Delay the cfg_clk tree at its root to the mean arrival of clk, so that paths between the
# two clocks see no skew from the trees at either corner
set core_sample {}
set index 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    if {$index % 16 == 0} {
        lappend core_sample [get_full_name $pin]
    }
    incr index
}
set config_pins [lmap pin [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "name == CLK"] {get_full_name $pin}]
set core_mean [mean_arrival $core_sample $slow]
set config_mean [mean_arrival $config_pins $slow]
set port_net [[$block findBTerm cfg_clk] getNet]
lassign [[$block findBTerm cfg_clk] getFirstPinLocation] found port_x port_y
set config_delays 0
while {$config_mean < $core_mean - $step / 2} {
    insert_delay [list -net [get_nets [$port_net getName]]] cfg_clock_delay
    incr config_delays
    detailed_placement
    estimate_clock_wires
    set config_mean [mean_arrival $config_pins $slow]
}
puts [format "Clock tree: %d delay buffers at the cfg_clk root, mean arrival %.3f ns against %.3f ns for clk" \
    $config_delays $config_mean $core_mean]

# Keep the hand-built parts of the trees from the repairs
set_dont_touch [get_cells [concat sram_clock_root $leaf_buffers $delay_buffers]]

# Keep the spare flip-flops, now sinks of the trees, from the repairs as well
set spare_flops [get_cells -quiet -filter "is_sequential == true" spare_*]
if {[llength $spare_flops] == 0} {
    error "Clock tree: no spare flip-flops found"
}
set_dont_touch $spare_flops

# Port budgets now count from the tree's mean arrival: read the constraints again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Mend the slews that hold cells left at the SRAM inputs, whose limits are 0.38 to 0.6 ns
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
write_verilog $::env(RESULTS_DIR)/cts.v
