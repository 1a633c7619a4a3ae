set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

# CORE SIZE
# Standard-cell plus macro area of the synthesized netlist at the planned
# utilization, in a 1.6:1 outline with rows along the long edge.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set core_area [expr {$cell_area / $core_utilization}]
set row_height 3.78
set site_width 0.48
set core_height [expr {$row_height * ceil(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell and macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# TAP SRAM
# The SRAM lies along the south edge, flipped so that its pins, all on one
# edge, face north toward the logic.
set sram [$block findInst [get_full_name [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]]
set sram_width [expr {[[$sram getMaster] getWidth] / double($micron)}]
set sram_x [expr {$site_width * round(($die_width - $sram_width) / 2 / $site_width)}]
place_macro -macro_name [$sram getName] -location [list $sram_x $margin_y] -orientation MX

# Rows stop short of the SRAM on all sides, with a wider channel above its
# pins for the escape routes.
cut_rows -halo_width_x 4.8 -halo_width_y 7.56
set box [$sram getBBox]
set channel [expr {round(15.12 * $micron)}]
set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
$blockage setSoft

# PINS
# Data ports and the clock sit on the north edge, centred on the clock pin.
# The broadcast, ring, reset, scan and test ports sit at the north end of the
# west edge, next to the port edge, so that they face the spine in every
# placement of the slice.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] { get_full_name $port }]
        foreach name [lsort -dictionary $matched] {
            lappend names $name
        }
    }
    return $names
}

# The bus pins are spread over the north edge in bus groups, one free slot
# between groups, at a common pitch on the Metal4 grid. At the top most of
# them lie over a bank row and climb to TopMetal1 beside the slice, so each
# pin gets its own TopMetal1 track (2.28 um) without crowding the gap.
set north_left [list {red_out_*} {bank_req_*}]
set north_right [list {bank_rsp_*} {perm_out_*} {perm_in_*} {red_in_*}]
set north_end 24.0
proc slot_count {groups} {
    set slots [expr {[llength $groups] - 1}]
    foreach group $groups {
        incr slots [llength [port_names $group]]
    }
    return $slots
}
set half_span [expr {$die_width / 2 - $north_end}]
set slots [expr {max([slot_count $north_left], [slot_count $north_right]) + 1}]
set north_pitch [expr {$site_width * floor($half_span / $slots / $site_width)}]
puts [format "floorplan: north pins at %.2f um pitch, %d and %d slots beside clk_core" \
    $north_pitch [slot_count $north_left] [slot_count $north_right]]

set middle [expr {$site_width * round($die_width / 2 / $site_width)}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
set x [expr {$middle - $north_pitch}]
foreach group [lreverse $north_left] {
    foreach name [lreverse [port_names $group]] {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x - $north_pitch}]
    }
    set x [expr {$x - $north_pitch}]
}
set x [expr {$middle + $north_pitch}]
foreach group $north_right {
    foreach name [port_names $group] {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $north_pitch}]
    }
    set x [expr {$x + $north_pitch}]
}

set west_pitch 0.84
set y [expr {$die_height - $margin_y - $west_pitch}]
foreach name [port_names {rst_core_n test_mode scan_en scan_in* scan_out* cfg_in_* cfg_out_* issue_*}] {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}
