# Functional ECO on a routed database

set timing_corners $::env(CORNERS)
source flow/read_libraries.tcl
source flow/clock_arrival.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the changed nets at each corner as the extraction reads them. With the platform's
# nominal settings the first revision's new paths kept 0.19 ns less at sign-off than the
# stage's own repair had left them at 133 MHz.
source flow/corner_estimates.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)

# Patch procedures, which keep the new cells and the nets whose pins change
set ::eco_cells {}
set ::eco_touched [dict create]

# Names from synthesis keep their brackets escaped in the database, as the DEF shows them
proc eco_name {name} {
    return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_find_net {name} {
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

# Move a net's driver onto a new net, so that new logic between the two can take over the loads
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

proc eco_cell {master name x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell [eco_name $name]]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
}

# Reset and clock tree nets are dont_touch: lift it for the one connection
proc eco_connect {inst_name pin net_name} {
    set net [eco_find_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [[eco_find_inst $inst_name] findITerm $pin] connect $net
    $net setDoNotTouch $held
    eco_touch $net
}

proc eco_reconnect {inst_name pin net_name} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    eco_connect $inst_name $pin $net_name
}

# Insert a new register into a chain ahead of an existing one
proc eco_scan_before {new_name peer_name} {
    set peer_input [[eco_find_inst $peer_name] findITerm SCD]
    set chain_net [$peer_input getNet]
    set new_output [[[eco_find_inst $new_name] findITerm Q] getNet]
    if {$chain_net eq "NULL" || $new_output eq "NULL"} {
        error "ECO: scan chain at $peer_name or output of $new_name unconnected"
    }
    foreach net [list $chain_net $new_output] {
        dict set held $net [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    [[eco_find_inst $new_name] findITerm SCD] connect $chain_net
    $peer_input disconnect
    $peer_input connect $new_output
    dict for {net value} $held {
        $net setDoNotTouch $value
    }
    eco_touch $chain_net
    eco_touch $new_output
}

proc eco_tie {inst_name pin value} {
    error "ECO: constant input $inst_name/$pin needs a tie cell"
}

proc eco_remove {name} {
    set inst [eco_find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            eco_touch $net
        }
    }
    odb::dbInst_destroy $inst
}

proc eco_summary {added removed} {
    puts "ECO: $added cells added, $removed removed"
}

# Take the fill out so that the new cells find free sites
remove_fillers

# Apply the patch
global_route -start_incremental
source $::env(ECO_PATCH)

# Give each new net that reaches farther than a drive-1 cell serves a buffer at its driver,
# by the rule of the spare plan. The patch places a cell among all its neighbours, so a
# term joined from units far apart leaves long nets on a gate of the smallest drive.
set reach [expr {$::env(SPARE_BUFFER_REACH) * $dbu}]
set far_nets {}
foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
        set farthest 0
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "OUTPUT"} continue
            lassign [[$load getInst] getLocation] load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
        if {$farthest > $reach} {
            lappend far_nets [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
        }
    }
}
foreach entry $far_nets {
    lassign $entry net x y farthest
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -location [list $x $y] \
        -buffer_name eco_reach -net_name eco_reach_net]
    set inst [$block findInst [$buffer getName]]
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            eco_touch [$iterm getNet]
        }
    }
    puts [format "ECO: %s reaches %.0f um, buffered at its driver by %s" [$net getName] $farthest [$inst getName]]
}

# Legalize only the new cells: every other instance is locked meanwhile
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Reroute every net whose pins changed or moved
foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            eco_touch $net
        }
    }
}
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
global_connect
global_route -end_incremental
puts "ECO: [llength $::eco_cells] cells placed, $rerouted nets to reroute"

# Take the start's extracted parasitics for every net that the patch left alone, and
# estimates for the rest. On estimates alone the repair buffered paths of the start that
# met timing once extracted.
proc eco_kept_parasitics {source target} {
    set in [open $source r]
    set out [open $target w]
    set touched [dict create]
    foreach name [dict keys $::eco_touched] {
        dict set touched [string map {\\ {}} $name] 1
    }
    set skipped [dict create]
    set skipping 0
    set nets 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set skipping [dict exists $skipped [lindex $line 1]]
            if {$skipping} {
                incr nets
            }
        } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            if {[dict exists $touched [string map {\\ {}} $name]]} {
                dict set skipped $index 1
            }
        }
        if {!$skipping} {
            puts $out $line
        }
        if {$skipping && $line eq "*END"} {
            set skipping 0
        }
    }
    close $in
    close $out
    return $nets
}

unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
foreach corner $timing_corners {
    set kept $::env(RESULTS_DIR)/start_$corner.spef
    set left_out [eco_kept_parasitics $::env(START_PARASITICS)_$corner.spef $kept]
    read_spef -corner $corner $kept
    file delete $kept
    puts "ECO: start parasitics read for the $corner corner, $left_out changed nets estimated"
}

# Repair timing where the change misses, moving only new and resized cells. The setup margin
# stays below the start's own worst slack, so that the repair leaves the start's paths alone.
set start_setup {}
set summary [open [file dirname $::env(START_DB)]/reports/summary.txt r]
foreach line [split [read $summary] "\n"] {
    if {[regexp {^setup_wns_[a-z]+_ns ([-0-9.]+)$} $line -> value]} {
        lappend start_setup $value
    }
}
close $summary
set setup_margin [expr {min($::env(ECO_SETUP_MARGIN), [tcl::mathfunc::min {*}$start_setup] - 0.01)}]
puts [format "ECO: setup %.3f ns, hold %.3f ns before repair, setup margin %.3f ns" \
    [worst_slack -max] [worst_slack -min] $setup_margin]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/eco_setup_before.txt
# Only the new cells stay free, so that setup repair can size them
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design

# Take the router's own settings for the repair of a few new cells
if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
    source $::env(ECO_REPAIR_SETTINGS)
}

# Size the new cells rather than buffer: with buffering, three endpoints took over a hundred
# buffers on the start's long nets (runs/11_eco.rst)
repair_timing -setup -setup_margin $setup_margin -skip_buffering

# Free the start's gates on the paths through new cells that miss the full margin, so that a
# second repair can size them too. The sign-off extraction read eco1's new paths on release
# 1.4's base 0.2 ns later than this estimate, and only these paths take the full margin,
# because the start's own gates stay locked. The freed gates keep their places.
set new_cells [dict create]
foreach inst $::eco_cells {
    dict set new_cells [$inst getName] 1
}
set freed [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN)] {
    set names {}
    foreach point [get_property $path points] {
        lappend names [get_full_name [[get_property $point pin] instance]]
    }
    if {![llength [lmap name $names {expr {[dict exists $new_cells $name] ? 1 : [continue]}}]]} continue
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isSequential]} {
            $inst setPlacementStatus PLACED
            dict set freed $name 1
        }
    }
}
if {[dict size $freed] > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_cell_moves
}

# Lock the freed gates that kept their size again, since their wiring stays
dict for {name unused} $freed {
    set inst [$block findInst $name]
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
puts [format "ECO: %d start gates on new paths freed for sizing, setup %.3f ns" [dict size $freed] [worst_slack -max]]

# The hold repair pads every endpoint of the start that meets hold narrowly unless its
# margin lies just below zero. The start's hold paths stay as they are, so only misses of
# the new paths are repaired.
repair_timing -hold -hold_margin -0.001
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        lappend repaired $inst
    }
}
detailed_placement
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts [format "ECO: setup %.3f ns, hold %.3f ns after repair, %d cells new or resized" \
    [worst_slack -max] [worst_slack -min] [llength $repaired]]
set_case_analysis 0 [get_ports scan_en]

# Protect the new wires against antenna charge, then fill and route in detail
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antenna.txt]
puts "ECO: $violations router violations, $antennas antenna violations"

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
write_verilog $::env(RESULTS_DIR)/route.v

# Time the extracted layout as the base's route step does, with the platform's cut
# resistances, so that the reports of all revisions compare
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
set summary [open $reports/summary.txt a]
puts $summary "eco_cells_added [llength $::eco_cells]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
