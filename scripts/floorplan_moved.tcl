# A copy of a level's placed database with macros moved off the floorplan rules, for the floorplan check's own test.
source flow/config.tcl

read_db $build_dir/place/$level.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out build/checks/floorplan/${level}_moved.odb

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "floorplan_moved: no instance $name in $::level"
        exit 1
    }
    return $inst
}

proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts [format "floorplan_moved: %s to %.2f %.2f um" [$inst getName] [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

set core [$block getCoreArea]
if {[llength $blocks] == 0} {
    # SLICE
    # The tap SRAM goes to the north core edge.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            move $inst [$box xMin] [expr {[$core yMax] - [$box dy]}]
        }
    }
} else {
    # TOP
    # The east slices move 30 um east, which widens the gap in each row and
    # narrows the channel to the east column. Bank 1 moves east by the
    # distance between slices 0 and 1, under slice 1. The first FIFO SRAM
    # and one ring node cell move west of the slices.
    set shift [expr {round(30.0 * $micron)}]
    foreach name {u_slice1 u_slice3} {
        set box [[find $name] getBBox]
        move [find $name] [expr {[$box xMin] + $shift}] [$box yMin]
    }
    set pitch [expr {[[[find u_slice1] getBBox] xMin] - [[[find u_slice0] getBBox] xMin]}]
    set bank [find u_bank1.u_sram]
    move $bank [expr {[[$bank getBBox] xMin] + $pitch}] [[$bank getBBox] yMin]
    set fifo ""
    set ring ""
    foreach inst [$block getInsts] {
        if {$fifo eq "" && [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
            set fifo $inst
        }
        if {$ring eq "" && [string match u_ring.* [$inst getName]]} {
            set ring $inst
        }
    }
    if {$fifo eq "" || $ring eq ""} {
        puts "floorplan_moved: no FIFO SRAM or ring node cell in $level"
        exit 1
    }
    set west [expr {[[[find u_slice1] getBBox] xMax] - round(200.0 * $micron)}]
    move $fifo $west [[$fifo getBBox] yMin]
    move $ring $west [[$ring getBBox] yMin]
}

write_db $out
puts "floorplan_moved: wrote $out"
