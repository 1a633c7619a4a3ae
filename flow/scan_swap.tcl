set block [ord::get_db_block]
set db [ord::get_db]

# Each flop is replaced by its scan twin under the same name. The pins keep
# their nets, and the twin adds SCD and SCE. The masters differ in pin count,
# which swapMaster refuses, so the instance is made anew.
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
        continue
    }
    set twin [$db findMaster [dict get $twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable

    # Until the chains are stitched, SCD reads the flop's own output, so that
    # no shared tie net pulls the first placement together.
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_q_$swapped]
    }
    [$inst findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
