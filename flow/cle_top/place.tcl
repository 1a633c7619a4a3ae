set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# BANK REGISTERS
# Each bank's request and capture registers, with the tie cells of its tied
# inputs (u_bankN.*), must sit in the rows beside its pins, because the read
# access leaves about 1.5 ns for the wire and the capture flop's setup. Left
# free, the timing-driven placer pulled bank 0's capture flops 1.2 mm east
# toward the crossbar. An inclusive region holds them there and leaves the
# rows open to other cells.
set band [expr {round(8 * 3.78 * $micron)}]
set halo [expr {round($macro_halo * $micron)}]
foreach sram [$block getInsts] {
    if {![regexp {^u_bank([0-7])[./]} [$sram getName] -> index] || ![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    set clock_pin [[$sram findITerm A_CLK] getBBox]
    if {[$clock_pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
        set top [expr {[$box yMin] - $halo}]
        set bottom [expr {$top - $band}]
    } else {
        set bottom [expr {[$box yMax] + $halo}]
        set top [expr {$bottom + $band}]
    }
    set region [odb::dbRegion_create $block bank$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
    set group [odb::dbGroup_create $region bank${index}_registers]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_bank$index.*" [$inst getName]] && [$inst getName] ne [$sram getName]} {
            $group addInst $inst
            incr members
        }
    }
    puts "place: region bank$index holds $members cells beside the bank's pins"
}
