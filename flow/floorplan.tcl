# Floorplan

source flow/read_libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(PLATFORM_DIR)/setRC.tcl

# Make the outline, rows and tracks
# The margins are whole sites and rows, so that rows and tracks start on the die's grid.
set row_height 3.78
set site_width 0.48
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make the signal layers' tracks on the cells' grid in both directions, 0.48 um across the
# rows and 0.42 um along them. The layers' own pitches put every other layer off that grid
# in its non-preferred direction, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set halo $::env(MACRO_HALO)
set edge $::env(MACRO_EDGE_SPACE)

# Find the macros by cell and path
set macros [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        regsub {\.u_macro$} [$inst getName] {} path
        dict set macros [lindex [split $path .] end] $inst
    }
}
puts "Floorplan: [dict size $macros] macros: [lsort [dict keys $macros]]"

# Place one macro at a core position, snapped to the site grid, and fix it
proc place_macro {name x y orient} {
    global macros core_x core_y site_width row_height
    set inst [dict get $macros $name]
    set x [expr {floor($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height) * $row_height}]
    place_inst -name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orient -status FIRM
    puts [format "Floorplan: %-14s %-3s at (%8.2f, %8.2f) core" $name $orient $x $y]
    return $y
}

# Strips of the band banks
set strip [[[dict get $macros u_bank0] getMaster] getWidth]
set strip_width [expr {$strip / double($dbu)}]
set strip_height [expr {[[[dict get $macros u_bank0] getMaster] getHeight] / double($dbu)}]
set channel $::env(PAIR_CHANNEL)
set gap $::env(BACK_TO_BACK_GAP)

# Stack each column down from the north edge: two face-to-face pairs, then the left buffer
# with its pins facing the south band. R0 has the pins at the bottom, MX at the top.
set west_x $edge
set east_x [expr {$west_x + $strip_width + $::env(CENTER_CHANNEL)}]
set columns [list $west_x {u_bank3 u_bank2 u_bank1 u_bank0 u_left_buffer0} \
                  $east_x {u_bank7 u_bank6 u_bank5 u_bank4 u_left_buffer1}]
set pair_channels {}
foreach {x names} $columns {
    set top [expr {$core_height - $edge}]
    set y3 [place_macro [lindex $names 0] $x [expr {$top - $strip_height}] R0]
    set y2 [place_macro [lindex $names 1] $x [expr {$y3 - $channel - $strip_height}] MX]
    set y1 [place_macro [lindex $names 2] $x [expr {$y2 - $gap - $strip_height}] R0]
    set y0 [place_macro [lindex $names 3] $x [expr {$y1 - $channel - $strip_height}] MX]
    set yb [place_macro [lindex $names 4] $x [expr {$y0 - $gap - $strip_height}] R0]
    lappend pair_channels [list $x [expr {$y2 + $strip_height}] [expr {$x + $strip_width}] $y3]
    lappend pair_channels [list $x [expr {$y0 + $strip_height}] [expr {$x + $strip_width}] $y1]
    set back_to_back [list [list $x [expr {$yb + $strip_height}] [expr {$x + $strip_width}] $y0] \
                           [list $x [expr {$y1 + $strip_height}] [expr {$x + $strip_width}] $y2]]
    foreach box $back_to_back {
        lassign $box x0 y0b x1 y1b
        odb::dbBlockage_create $block [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0b - $halo) * $dbu)}] \
            [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1b + $halo) * $dbu)}]
    }
    set column_bottom $yb
}
set south_top [expr {$column_bottom - $halo}]
set west_right [expr {$west_x + $strip_width}]
set east_right [expr {$east_x + $strip_width}]
set corridor_left [expr {$east_right + $halo}]
set corridor_right [expr {$corridor_left + $::env(CORRIDOR_WIDTH)}]

# Cost store at the south edge under the center channel, pins up
set cost_master [[dict get $macros u_cost_store] getMaster]
set cost_width [expr {[$cost_master getWidth] / double($dbu)}]
set cost_height [expr {[$cost_master getHeight] / double($dbu)}]
place_macro u_cost_store [expr {($west_right + $east_x - $cost_width) / 2}] $edge MX

# Record stores face to face under the east column, west of the corridor
set record_master [[dict get $macros u_record_store0] getMaster]
set record_width [expr {[$record_master getWidth] / double($dbu)}]
set record_height [expr {[$record_master getHeight] / double($dbu)}]
set record_x [expr {$corridor_left - $halo - $record_width}]
set r0 [place_macro u_record_store0 $record_x $edge MX]
place_macro u_record_store1 $record_x [expr {$r0 + $record_height + $channel}] R0

# Keep cells off the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Unit regions in core coordinates
set input_right [expr {$west_x + $::env(INPUT_WIDTH)}]
set regions [dict create \
    input    [list 0 0 $input_right $south_top] \
    writer   [list $input_right 0 [expr {$west_right + $halo}] $south_top] \
    cost     [list [expr {$west_right + $halo}] 0 [expr {$east_x - $halo}] $south_top] \
    records  [list [expr {$east_x - $halo}] 0 $corridor_left $south_top] \
    fit      [list $corridor_right 0 $core_width $south_top] \
    center   [list [expr {$west_right + $halo}] $south_top [expr {$east_x - $halo}] $core_height] \
    east     [list $corridor_right $south_top $core_width $core_height] \
    stage1   [list $corridor_left 0 $corridor_right $::env(STAGE_DEPTH)] \
    stage2   [list $corridor_left [expr {$core_height - $::env(STAGE_DEPTH)}] $corridor_right $core_height]]

# Only the pass-through stages and the bank pin registers are fenced. The placer closes a
# fenced region to every other cell, new buffers included, so the units are left to find
# their regions by their wiring, and the regions serve to measure density.
set members [dict create \
    stage1   {u_disparity_pipe.stage1_*} \
    stage2   {u_disparity_pipe.stage2_*}]

# Pair channels hold the registers wired to their two banks
foreach {x lower upper} [list $west_x u_bank0 u_bank1 $west_x u_bank2 u_bank3 \
                              $east_x u_bank4 u_bank5 $east_x u_bank6 u_bank7] {
    set bottom [expr {[[[dict get $macros $lower] getBBox] yMax] / double($dbu) - $core_y}]
    set top [expr {[[[dict get $macros $upper] getBBox] yMin] / double($dbu) - $core_y}]
    dict set regions channel_$lower [list $x $bottom [expr {$x + $strip_width}] $top]
    dict set pin_channels $lower channel_$lower
    dict set pin_channels $upper channel_$lower
}

# Make each region, and a group for those that are fenced
set groups [dict create]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
        [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
    if {[dict exists $members $name] || [string match channel_* $name]} {
        dict set groups $name [odb::dbGroup_create $region $name]
    }
}

# Fence the pass-through stages
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict for {region patterns} $members {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                [dict get $groups $region] addInst $inst
            }
        }
    }
}

# Move the registers wired straight to the data, address and enable pins of the banks of one
# pair into that pair's channel. Registers that serve banks of several pairs stay in their unit.
set channel_of [dict create]
dict for {name channel} $pin_channels {
    foreach iterm [[dict get $macros $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $::env(PIN_NET_FANOUT)} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell isBlock] || ![[$cell getMaster] isSequential]} continue
            dict lappend channel_of [$cell getName] $channel
        }
    }
}
set moved 0
dict for {cell_name channels} $channel_of {
    set channels [lsort -unique $channels]
    if {[llength $channels] != 1} continue
    set cell [$block findInst $cell_name]
    [dict get $groups [lindex $channels 0]] addInst $cell
    incr moved
}
# Fence each clock gate whose registers all lie in one pair channel into that channel,
# since the placer keeps every other cell out of the fence, away from its registers
set fenced_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set channels {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set group [$load getGroup]
        lappend channels [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    set channels [lsort -unique $channels]
    if {[llength $channels] != 1 || ![string match channel_* [lindex $channels 0]]} continue
    [dict get $groups [lindex $channels 0]] addInst $inst
    incr fenced_gates
}
dict for {name group} $groups {
    puts [format "Floorplan: fence %-16s %6d cells" $name [llength [$group getInsts]]]
}
puts "Floorplan: $fenced_gates clock gates fenced with their registers in pair channels"
puts "Floorplan: $moved pin registers fenced in pair channels"

# Swap the flip-flops for scan flip-flops, then read the constraints on the final cells
source flow/scan_swap.tcl
read_sdc $::env(SDC_FILE)

# Place each SRAM's read-data registers in the first rows outside its halo, under their pins,
# and fix them there. The macros' clock-to-output leaves too little of the cycle for a long
# wire, and the placer alone let some drift towards their loads.
set occupied [dict create]
set read_registers 0
dict for {name inst} $macros {
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell isBlock] || ![[$cell getMaster] isSequential] || [$cell isFixed]} continue
            set width [[$cell getMaster] getWidth]
            set site [expr {round($site_width * $dbu)}]
            set row_step [expr {round($row_height * $dbu)}]
            set core_low [expr {round($core_y * $dbu)}]
            if {$pins_up} {
                set row [expr {int(ceil(([$box yMax] + $halo * $dbu - $core_low) / double($row_step)))}]
                set step 1
            } else {
                set row [expr {int(floor(([$box yMin] - $halo * $dbu - $core_low) / double($row_step))) - 1}]
                set step -1
            }
            set x [expr {round($core_x * $dbu) + int(($pin_x - $width / 2 - $core_x * $dbu) / $site) * $site}]
            # Take the first row, going away from the macro, where the spot is free
            while {1} {
                set free 1
                foreach span [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}] {
                    lassign $span left right
                    if {$x < $right && $x + $width > $left} {
                        set free 0
                        break
                    }
                }
                if {$free} break
                incr row $step
            }
            dict lappend occupied $row [list $x [expr {$x + $width}]]
            set y [expr {$core_low + $row * $row_step}]
            set orient [expr {$row % 2 ? "MX" : "R0"}]
            $cell setLocationOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            incr read_registers
        }
    }
}
puts "Floorplan: $read_registers read-data registers fixed under their SRAM pins"

# Place one interface's pins evenly along a stretch of an edge, in bus order
proc place_edge_pins {ports side layers from to} {
    global core_x core_y core_width core_height margin_x margin_y
    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west  { set location [list 0 [expr {$core_y + $along}]] }
            east  { set location [list [expr {$core_width + 2 * $margin_x}] [expr {$core_y + $along}]] }
            south { set location [list [expr {$core_x + $along}] 0] }
            north { set location [list [expr {$core_x + $along}] [expr {$core_height + 2 * $margin_y}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "Floorplan: $count pins on the $side edge from $from to $to um"
}

# ISP streams, scan inputs and test controls on the west edge
place_edge_pins [get_ports {isp_left_*}] west Metal3 60 [expr {$south_top / 2 - 20}]
place_edge_pins [get_ports {isp_right_*}] west Metal3 [expr {$south_top / 2 + 20}] [expr {$south_top - 60}]
place_edge_pins [get_ports {scan_in[*] scan_en test_mode}] west Metal3 [expr {$south_top + 40}] [expr {$south_top + 100}]

# Core clock and reset on the south edge, the clock between writer and cost store
set cost_left [expr {[[[dict get $macros u_cost_store] getBBox] xMin] / double($dbu) - $core_x}]
place_edge_pins [get_ports clk] south Metal2 [expr {$cost_left - 10}] [expr {$cost_left - 10}]
place_edge_pins [get_ports rst_n] south Metal2 [expr {$input_right / 2}] [expr {$input_right / 2}]

# Disparity pass-through in its corridor, on Metal2 and Metal4 in turn
set corridor_middle [expr {($corridor_left + $corridor_right) / 2}]
set disparity_span [expr {0.48 * 100}]
place_edge_pins [get_ports {disparity_in_*}] south {Metal2 Metal4} \
    [expr {$corridor_middle - $disparity_span / 2}] [expr {$corridor_middle + $disparity_span / 2}]
place_edge_pins [get_ports {disparity_out_*}] north {Metal2 Metal4} \
    [expr {$corridor_middle - $disparity_span / 2}] [expr {$corridor_middle + $disparity_span / 2}]

# Result port, AXI4-Lite, configuration clock and scan outputs on the east edge
place_edge_pins [get_ports {result_*}] east Metal3 [expr {$south_top + 20}] [expr {$south_top + 420}]
place_edge_pins [get_ports {axil_*}] east Metal3 [expr {$south_top + 500}] [expr {$south_top + 900}]
place_edge_pins [get_ports {cfg_clk cfg_rst_n}] east Metal3 [expr {$south_top + 920}] [expr {$south_top + 930}]
place_edge_pins [get_ports {scan_out[*]}] east Metal3 [expr {$south_top + 960}] [expr {$south_top + 1020}]

# Fix each reset synchronizer in the first row inside the core at its reset pin. Its input is
# held to 4.0 ns from the clock's mean arrival, which leaves under 2 ns once the tree is built,
# and the placer drew the core synchronizer 2 mm from its pin towards its loads.
foreach {port pattern} {rst_n u_core_reset.* cfg_rst_n u_cfg_reset.*} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set cells [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] ? [$inst getName] : [continue]}
    }]]
    set width 0
    foreach name $cells {
        incr width [[[$block findInst $name] getMaster] getWidth]
    }
    set site [expr {round($site_width * $dbu)}]
    set row_step [expr {round($row_height * $dbu)}]
    set core_left [expr {round($core_x * $dbu)}]
    set core_low [expr {round($core_y * $dbu)}]
    set core_right [expr {$core_left + round($core_width * $dbu)}]
    if {$pin_y <= $core_low} {
        set row 0
        set x [expr {$core_left + (($pin_x - $core_left) / $site) * $site}]
    } else {
        set row [expr {($pin_y - $core_low) / $row_step}]
        set x [expr {$core_left + (($core_right - $width - $core_left) / $site) * $site}]
    }
    foreach name $cells {
        set inst [$block findInst $name]
        $inst setLocationOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation $x [expr {$core_low + $row * $row_step}]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    puts "Floorplan: [llength $cells] synchronizer flip-flops of $port fixed in row $row"
}

# Power grid
source flow/pdn.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
write_verilog $::env(RESULTS_DIR)/floorplan.v
