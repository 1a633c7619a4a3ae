# SPARE CELLS
# Groups of spare cells for metal-only fixes, laid over the placed registers
# so that every register has a complete group within spare_distance. The
# stage runs after global placement, ahead of legalisation, which moves the
# groups' cells onto free sites beside their anchors.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Cells of one group, by name within the group, and the tie cell
set spare_group_cells {
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    nand0 sg13g2_nand2_1
    nor0 sg13g2_nor2_1
    aoi0 sg13g2_a21oi_1
    oai0 sg13g2_o21ai_1
    xor0 sg13g2_xor2_1
    xnor0 sg13g2_xnor2_1
    mux0 sg13g2_mux2_1
    buf0 sg13g2_buf_4
    reg0 sg13g2_sdfrbpq_1
    reg1 sg13g2_sdfrbpq_1
    gate0 sg13g2_slgcp_1
}
set spare_tie_fanout 8

# A group spans two rows and about 40 um, centred on its anchor, and
# legalisation moves it a little, so anchors are laid 20 um closer than the
# distance that the finished groups' centres must keep.
set spare_reach [expr {round(($spare_distance - 20.0) * $micron)}]

# PLACEABLE AREA
# Rows are already cut at the macro halos; blockages (the top's keep-out,
# the slice's channel over its memory) are left out too.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y} {
    foreach box $::blocked_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Nearest point of a row, away from blockages, with room for a group of
# 20 um on either side; returns the row's lower edge as y.
proc spare_anchor_near {x y} {
    set half [expr {round(25.0 * $::micron)}]
    set best ""
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 2 * $half} {
            continue
        }
        set px [expr {min(max($x, $x0 + $half), $x1 - $half)}]
        if {[spare_blocked [expr {$px - $half}] $y0] || [spare_blocked [expr {$px + $half}] $y0]} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($y0 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $y0]
            set best_distance $distance
        }
    }
    return $best
}

# ANCHORS
# Diamonds of the reach tile the core around the points of a lattice turned
# by 45 degrees. A point gets a group if a register lies in its diamond, at
# the nearest free row point. A register that its snapped point no longer
# reaches gets a group of its own.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

set core [$block getCoreArea]
set lattice {}
foreach register $registers {
    lassign $register x y
    set u [expr {round(double($x - [$core xMin] + $y - [$core yMin]) / (2 * $spare_reach))}]
    set v [expr {round(double($x - [$core xMin] - $y + [$core yMin]) / (2 * $spare_reach))}]
    dict lappend lattice [list $u $v] $register
}

set anchors {}
set uncovered {}
foreach point [lsort -dictionary [dict keys $lattice]] {
    lassign $point u v
    set cx [expr {[$core xMin] + ($u + $v) * $spare_reach}]
    set cy [expr {[$core yMin] + ($u - $v) * $spare_reach}]
    set anchor [spare_anchor_near $cx $cy]
    if {$anchor eq ""} {
        error "spares: no row near [expr {$cx / double($micron)}] [expr {$cy / double($micron)}]"
    }
    lappend anchors $anchor
    lassign $anchor ax ay
    foreach register [dict get $lattice $point] {
        lassign $register x y
        if {abs($ax - $x) + abs($ay - $y) > $spare_reach} {
            lappend uncovered $register
        }
    }
}
foreach register $uncovered {
    lassign $register x y
    set reached 0
    foreach anchor $anchors {
        lassign $anchor ax ay
        if {abs($ax - $x) + abs($ay - $y) <= $spare_reach} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        lappend anchors [spare_anchor_near $x $y]
    }
}

# GROUPS
# Every input is tied low through the group's own tie cells, at most
# spare_tie_fanout pins each, and every output is left open. The registers
# therefore sit in reset with their clock low, and the clock gate stays shut.
set spare_cells 0
set spare_ties 0
set group_index 0
foreach anchor $anchors {
    lassign $anchor x y
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set x [expr {$x - round(20.0 * $micron)}]
    set ends [list $x $x]
    set side 0
    set prefix [format "spare_g%03d" $group_index]
    set tie_count 0
    set tie_loads $spare_tie_fanout
    foreach {name master_name} $spare_group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set x [lindex $ends $side]
        $inst setLocation $x [expr {$y + $side * $row_height}]
        $inst setPlacementStatus PLACED
        lset ends $side [expr {$x + [$master getWidth]}]
        set side [expr {1 - $side}]
        incr spare_cells
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$tie_loads == $spare_tie_fanout} {
                set tie_master [$db findMaster [lindex $tie_low 0]]
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_count]
                set tie_net [odb::dbNet_create $block ${prefix}_low$tie_count]
                [$tie findITerm [lindex $tie_low 1]] connect $tie_net
                set x [lindex $ends $side]
                $tie setLocation $x [expr {$y + $side * $row_height}]
                $tie setPlacementStatus PLACED
                lset ends $side [expr {$x + [$tie_master getWidth]}]
                incr tie_count
                incr spare_ties
                set tie_loads 0
            }
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr tie_loads
        }
    }
    incr group_index
}
global_connect

# Sizing and repair must leave the spares as they are. Spare registers stay
# free of dont_touch, which stops the tree builder; with their clock pins
# tied they are in no clock network and on no timed path.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        set_dont_touch [$inst getName]
    }
}
puts [format "spares: %d groups of %d cells with %d tie cells, anchors within %.1f um of all %d registers" \
    $group_index [expr {[llength $spare_group_cells] / 2}] $spare_ties [expr {$spare_reach / double($micron)}] [llength $registers]]
