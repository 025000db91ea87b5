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
