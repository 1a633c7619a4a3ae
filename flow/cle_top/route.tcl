set block [ord::get_db_block]
set db [ord::get_db]

# CAPACITY
# Metal2 and Metal3 lose capacity to pin access only where there are rows,
# so they are cut there alone. The 29.76 um channel between two slices
# carries a slice's 111 west-edge wires on about 137 upright tracks and can
# spare no cut.
set layer_adjustments {}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set key "[$box xMin] [$box xMax]"
    if {[dict exists $row_boxes $key]} {
        lassign [dict get $row_boxes $key] x0 y0 x1 y1
        dict set row_boxes $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
    } else {
        dict set row_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set micron [$block getDbUnitsPerMicron]
dict for {key box} $row_boxes {
    set area [lmap value $box { expr {double($value) / $micron} }]
    set_global_routing_region_adjustment $area -layer Metal2 -adjustment 0.5
    set_global_routing_region_adjustment $area -layer Metal3 -adjustment 0.3
}
puts "route: Metal2 and Metal3 cut in [dict size $row_boxes] row areas"

# REPAIR MARGINS
# Hold into the SRAM inputs binds at both corners, and extraction takes
# about 0.11 ns off the symbol FIFO's data inputs, which reach both of its
# memories. 0.15 ns leaves 0.04 ns there for 265 delay cells; 0.25 ns left
# 0.10 ns for 3,840.
set hold_margin 0.15
set antenna_margin 10

# SLICE ANTENNA DIODES
# A slice's gates and drivers join a top net only at the slice pin, so the
# pieces of the net that are etched before their upper layers join see no
# diffusion on the slice's side, and checks against the abstract miss them.
# A diode therefore goes beside every slice input, in the row nearest its
# pin, and beside every top gate that a slice output drives.
proc nearest_row_point {x y} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set py [$box yMin]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

proc add_diode {net location} {
    set diode [odb::dbInst_create $::block [$::db findMaster $::antenna_cell] slice_diode_$::diode_count]
    [$diode findITerm A] connect $net
    $diode setLocation {*}$location
    $diode setPlacementStatus PLACED
    incr ::diode_count
}

# PERMUTE OUTPUT DELAYS
# The slices promise nothing early at their outputs, and the permute
# network's capture registers sit a few tens of um from the slice pins, so
# its paths were the shortest (0.036 ns under the early budget at the
# three-MAC top). Each slice's permute output net gets a delay gate ahead
# of its loads.
set permute_delays 0
foreach pin [get_pins u_slice*/perm_out_data*] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    insert_buffer -net $name -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name permute_delay_$permute_delays -net_name permute_delayed_$permute_delays
    incr permute_delays
}
puts "route: $permute_delays delay gates on slice permute outputs"

set diode_count 0
set slice_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cle_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            add_diode $net [nearest_row_point [$box xMin] [$box yMin]]
            incr slice_inputs
            continue
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
                continue
            }
            add_diode $net [$load_inst getLocation]
            incr driven_gates
        }
    }
}
puts "route: $diode_count antenna diodes, $slice_inputs at slice inputs and $driven_gates at gates driven by slices"
global_connect
detailed_placement

# SLICE ANTENNA VIEW
source flow/cle_top/antenna_view.tcl
