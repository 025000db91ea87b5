# Scan flip-flop swap

set scan_cells [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild each flip-flop as its scan twin under the same name, group and wiring. The master
# can't be swapped in place because the scan cell has more pins. Scan data takes the data
# net until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_cells $master]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master]] $name]
    foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $wiring D]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
puts "Scan swap: $swapped flip-flops now scan flip-flops"

# Check that no plain flip-flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_cells [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "Scan swap: $plain plain flip-flops left"
}

# Open every clock gate in shift mode. Synthesis ties the test enable of the gates that it
# infers low, through buffers, so each is moved to scan_en, and the buffers and tie cells left
# without a load are removed.
set gates_moved 0
set left [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} continue
    set path {}
    set driver [$net getFirstOutput]
    set source $net
    set inversions 0
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
        lappend path [$driver getInst]
        incr inversions [expr {$kind eq "inv"}]
        set source [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
    }

    # Keep a gate of the RTL that synthesis reaches through buffers or an inverter pair
    if {$source eq $scan_enable && $inversions % 2 == 0} continue
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" || $inversions % 2} {
        error "Scan swap: test enable of [$inst getName] is on [$net getName], neither scan_en nor tied low"
    }
    lappend path [$driver getInst]
    $test_pin disconnect
    $test_pin connect $scan_enable
    foreach cell $path {
        dict set left [$cell getName] 1
    }
    incr gates_moved
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $left] {
        set cell [$block findInst $name]
        set output [$cell getFirstOutput]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        dict unset left $name
        incr removed
        set again 1
    }
}
puts "Scan swap: $gates_moved clock gates take their test enable from scan_en, $removed buffers and tie cells removed"

