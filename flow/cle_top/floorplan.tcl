set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# QUERIES
proc um {value} {
    expr {double($value) / $::micron}
}

proc dbu {value} {
    expr {round($value * $::micron)}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc master_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match $pattern [$master getName]] && [lsearch -exact $found $master] < 0} {
            lappend found $master
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] masters match $pattern, expected one"
    }
    lindex $found 0
}

proc instances_of {master} {
    set pairs {}
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend pairs [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }
}

# Edge of the master nearest to a pin.
proc pin_side {master mterm} {
    set box [$mterm getBBox]
    set distances [list \
        south [$box yMin] \
        north [expr {[$master getHeight] - [$box yMax]}] \
        west [$box xMin] \
        east [expr {[$master getWidth] - [$box xMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

# Returns the edge that holds the master's signal pins, or the named ones.
proc pin_edge {master {names {}}} {
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength $names] && [lsearch -exact $names [$mterm getName]] < 0} {
            continue
        }
        lappend sides [pin_side $master $mterm]
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1 || $sides ni {south north}} {
        error "floorplan: signal pins of [$master getName] are not on one long edge"
    }
    return $sides
}

proc orient_facing {master facing {names {}}} {
    expr {[pin_edge $master $names] eq $facing ? "R0" : "MX"}
}

# Signal pins of the master that are off the given edge, and the one edge
# that holds them all.
proc pins_off_edge {master edge} {
    set mterms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [pin_side $master $mterm] ne $edge} {
            lappend mterms $mterm
        }
    }
    return $mterms
}

proc short_edge {master port_edge} {
    set sides [lsort -unique [lmap mterm [pins_off_edge $master $port_edge] { pin_side $master $mterm }]]
    if {[llength $sides] != 1 || $sides ni {west east}} {
        error "floorplan: pins of [$master getName] off its port edge are not on one short edge"
    }
    return $sides
}

# Orientation that turns the port edge toward port_facing and the short edge
# toward short_facing.
proc orient_turning {port_edge short_edge port_facing short_facing} {
    set flip_y [expr {$port_edge ne $port_facing}]
    set flip_x [expr {$short_edge ne $short_facing}]
    lindex {R0 MY MX R180} [expr {2 * $flip_y + $flip_x}]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set slice_master [master_named cle_slice]
set bank_master [master_named RM_IHPSG13_1P_512x32_*]
set fifo_master [master_named RM_IHPSG13_2P_256x32_*]
set slice_w [um [$slice_master getWidth]]
set slice_h [um [$slice_master getHeight]]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set fifo_w [um [$fifo_master getWidth]]
set fifo_h [um [$fifo_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_w [um [$found getWidth]]
        set row_h [um [$found getHeight]]
    }
}

# COLUMNS
# Slices repeat at the slice pitch, and so do their two banks. The bank pair
# is centred under its slice, with one channel at the slice's middle and the
# other at its east end, where it also takes the gap to the next slice.
set slice_pitch [snap_down [expr {$slice_w + $slice_gap}] $site_w]
set bank_channel [expr {($slice_pitch - 2 * $bank_w) / 2}]
if {$bank_channel < 2 * $macro_halo} {
    error [format "floorplan: bank channel of %.2f um is narrower than two halos" $bank_channel]
}
set bank_offset [snap_up [expr {$slice_w / 2 - $bank_w - $bank_channel / 2}] $site_w]
set bank_step [snap_up [expr {$bank_w + $bank_channel}] $site_w]

# SIDE CHANNELS
# The short-edge pins of a slice face away from the channel between the two
# slices of its row, so their wires run upright on the die's west side or
# beside the east column. Each side channel gets upright tracks for all of
# them at the share side_fill.
set slice_port_edge [pin_edge $slice_master bank_req_valid]
set slice_short_edge [short_edge $slice_master $slice_port_edge]
set short_pins [llength [pins_off_edge $slice_master $slice_port_edge]]
set short_y 0.0
foreach mterm [pins_off_edge $slice_master $slice_port_edge] {
    set box [$mterm getBBox]
    set short_y [expr {$short_y + ([$box yMin] + [$box yMax]) / 2.0 / $short_pins}]
}
if {($short_y > [$slice_master getHeight] / 2.0) != ($slice_port_edge eq "north")} {
    error "floorplan: the slice's short-edge pins are not at the end next to its port edge"
}
set upright_tracks 0.0
lassign [split $signal_layers -] bottom_layer top_layer
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $bottom_layer} {
        set in_range 1
    }
    if {$in_range && [$layer getDirection] eq "VERTICAL"} {
        set upright_tracks [expr {$upright_tracks + 1.0 / [um [$layer getPitch]]}]
    }
    if {[$layer getName] eq $top_layer} {
        set in_range 0
    }
}
set side_channel [snap_up [expr {max($slice_gap, $short_pins / $upright_tracks / $side_fill)}] $site_w]
puts [format "floorplan: %d slice pins on the %s edge, %.2f upright tracks per um, side channel %.2f um" \
    $short_pins $slice_short_edge $upright_tracks $side_channel]

# DIE AND CORE
# The width is the west side channel, two slice pitches, the east side
# channel less the gap between the slices, and the FIFO memories. The east
# column starts no nearer the last slice than the bank offset would put it.
# The height follows from the aspect ratio of the die.
set margin_x [snap_up $core_margin $site_w]
set margin_y [snap_up $core_margin $row_h]
set east_offset [expr {max($bank_offset, $side_channel - ($slice_pitch - $slice_w))}]
set core_w [expr {$side_channel + 2 * $slice_pitch + $east_offset + $fifo_w}]
set core_sites [expr {int(ceil($core_w / $site_w - 1e-6))}]
set die_w [expr {$core_sites * $site_w + 2 * $margin_x}]
set core_rows [expr {int(round(($die_w / $top_aspect - 2 * $margin_y) / $row_h))}]
set die_h [expr {$core_rows * $row_h + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_routing_tracks

# ROWS OF MACROS
# Slices sit on the north and south core edges. The banks' pin edges lie on
# row boundaries, so that the centre strip holds whole rows up to the halos.
set slice_x0 [expr {$core_x0 + $side_channel}]
set north_slice_y [expr {$core_y1 - $slice_h}]
set south_slice_y $core_y0
set north_strip_y [expr {$core_y0 + [snap_down [expr {$north_slice_y - $slice_bank_gap - $bank_h - $core_y0}] $row_h]}]
set south_strip_y [expr {$core_y0 + [snap_up [expr {$south_slice_y + $slice_h + $slice_bank_gap + $bank_h - $core_y0}] $row_h]}]
set east_x [expr {$slice_x0 + 2 * $slice_pitch + $east_offset}]
puts [format "floorplan: die %.2f x %.2f um, slice pitch %.2f um, bank channel %.2f um, centre strip %.2f um" \
    $die_w $die_h $slice_pitch $bank_channel [expr {$north_strip_y - $south_strip_y}]]

# SLICES
# The port edge (bank_req_valid's edge) faces the centre strip, and the
# short edge faces the die's west side in the west column and the east
# column in the east one. The short-edge pins lie at the end next to the
# port edge, so they face the strip's ends in every place.
foreach inst [instances_of $slice_master] {
    if {![regexp {^u_slice([0-3])$} [$inst getName] -> index]} {
        error "floorplan: unexpected partition instance [$inst getName]"
    }
    set slice_x($index) [expr {$slice_x0 + ($index % 2) * $slice_pitch}]
    set short_facing [expr {$index % 2 ? "east" : "west"}]
    if {$index < 2} {
        set orient [orient_turning $slice_port_edge $slice_short_edge south $short_facing]
        place_fixed $inst $slice_x($index) $north_slice_y $orient
    } else {
        set orient [orient_turning $slice_port_edge $slice_short_edge north $short_facing]
        place_fixed $inst $slice_x($index) $south_slice_y $orient
    }
}
if {[array size slice_x] != 4} {
    error "floorplan: found [array size slice_x] slices, expected four"
}

# BANKS
# Banks 0 to 3 lie under the north slices with pins south, banks 4 to 7 over
# the south slices with pins north, two to a slice.
set bank_count 0
foreach inst [instances_of $bank_master] {
    if {![regexp {^u_bank([0-7])[./]} [$inst getName] -> index]} {
        error "floorplan: unexpected bank memory [$inst getName]"
    }
    set x [expr {$slice_x([expr {$index / 2}]) + $bank_offset + ($index % 2) * $bank_step}]
    if {$index < 4} {
        place_fixed $inst $x $north_strip_y [orient_facing $bank_master south]
    } else {
        place_fixed $inst $x [expr {$south_strip_y - $bank_h}] [orient_facing $bank_master north]
    }
    incr bank_count
}
if {$bank_count != 8} {
    error "floorplan: found $bank_count bank memories, expected eight"
}

# SYMBOL FIFO
# The memories close the east column at its two ends, pins facing the
# strip: the first under the keep-out, the second over a band of rows for
# the ring node beside the south pins. The column between them stays one
# open block of rows that joins the strip's east end. Placed beside the
# strip, they cut the column into pockets that the placer filled with strip
# logic, whose wires then crowded the narrow channel west of each memory.
set fifo_insts [instances_of $fifo_master]
if {[llength $fifo_insts] != 2} {
    error "floorplan: found [llength $fifo_insts] symbol FIFO memories, expected two"
}
set fifo_north_y [expr {$core_y0 + [snap_down [expr {$die_h - $keepout_size - $macro_halo - $fifo_h - $core_y0}] $row_h]}]
set fifo_south_y [expr {$core_y0 + [snap_up $ring_band $row_h]}]
place_fixed [lindex $fifo_insts 0] $east_x $fifo_north_y [orient_facing $fifo_master south]
place_fixed [lindex $fifo_insts 1] $east_x $fifo_south_y [orient_facing $fifo_master north]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-34s %-2s %8.2f %8.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# CHANNEL CHECK
# Slice port pins should face a channel. Those over a bank must climb to
# Metal5 or TopMetal1 in the gap between slice and bank.
set banks [instances_of $bank_master]
foreach inst [instances_of $slice_master] {
    set facing 0
    set over_bank 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [pin_side $slice_master $mterm] ne $slice_port_edge} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr facing
        foreach bank $banks {
            set box [$bank getBBox]
            if {$x > [$box xMin] && $x < [$box xMax]} {
                incr over_bank
                break
            }
        }
    }
    puts "floorplan: [$inst getName] has $over_bank of $facing port-edge pins over a bank"
}

# KEEP-OUT
# The northeast corner holds the die's process and temperature monitor. It
# gets a placement blockage and a routing blockage on every routing and cut
# layer, which also keeps the power grid out.
set keepout [list [expr {$die_w - $keepout_size}] [expr {$die_h - $keepout_size}] $die_w $die_h]
create_blockage -region $keepout
lassign [lmap value $keepout { dbu $value }] keep_x0 keep_y0 keep_x1 keep_y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
    }
}

# ROWS
# Rows remain only in the centre strip and the east column. The macro bands
# west of the FIFO memories keep their gaps and channels free for the slice
# buses. North of the first FIFO memory the column loses its rows, which
# also keeps rails out of the keep-out.
proc cut_rows_in {x0 y0 x1 y1} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }] x0 y0 x1 y1
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set name [$row getName]
        set row_site [$row getSite]
        set step [$row_site getWidth]
        set orient [$row getOrient]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_x1 - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $row_site $east_start $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
cut_rows_in $core_x0 [expr {$north_strip_y - $macro_halo}] $east_x $core_y1
cut_rows_in $core_x0 $core_y0 $east_x [expr {$south_strip_y + $macro_halo}]
cut_rows_in $east_x [expr {$fifo_north_y - $macro_halo}] $core_x1 $core_y1
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "floorplan: rows cover %.0f um2" $row_area]

# PINS
# Operation and sample ports enter the west end of the centre strip, with
# clk_core at its middle. Symbol ports leave at its east end. Ring, scan and
# test ports lie on the south edge under the ring node.
set strip_low [expr {$south_strip_y + $macro_halo}]
set strip_high [expr {$north_strip_y - $macro_halo}]
set strip_mid [expr {($strip_low + $strip_high) / 2}]
set pin_regions [list \
    [format "left:%.2f-%.2f" [expr {$strip_mid + 5}] $strip_high] {op_* rst_core_n} \
    [format "left:%.2f-%.2f" $strip_low [expr {$strip_mid - 5}]] {smp_*} \
    [format "right:%.2f-%.2f" $strip_low $strip_high] {sym_* clk_sym rst_sym_n} \
    [format "bottom:%.2f-%.2f" $east_x $core_x1] {ring_* clk_ring rst_ring_n scan_* test_mode}]

place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list 0 $strip_mid] -force_to_die_boundary
set assigned {clk_core}
foreach {region patterns} $pin_regions {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    set_io_pin_constraint -region $region -pin_names $names
    lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $assigned} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Fixed, so that later pin placement leaves the edges as set here.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
