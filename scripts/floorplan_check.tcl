# Floorplan, pin, macro and scan chain targets of a placed level and its settings.
source flow/config.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    puts "floorplan_check: settings override $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

set out_dir build/checks/floorplan
file mkdir $out_dir
set failures 0

proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $text"
        return 1
    }
    puts "  FAIL  $text"
    incr failures
    return 0
}

proc stop {text} {
    puts "floorplan_check: $text"
    puts "floorplan_check: FAIL"
    exit 1
}

# TARGETS
# Slice: 52% at floorplan in a 1.6:1 core, four chains, the port edge on a
# long side and the tap SRAM along the other. Top: a 1.4:1 die with the
# 300 um keep-out at its northeast corner, 20 chains, the slices'
# short-edge pins turned away from the slice beside them into side channels
# wide enough for their wires, the banks in a strip between the slice rows,
# two under each slice, and the FIFO SRAMs and the ring node east of the
# slices. The three-MAC derivative keeps these targets, with chains of up
# to 900 flops.
set target(cle_slice) {
    utilization 0.52 aspect 1.6 aspect_of core chains 4 chain_limit 800 layers Metal1-Metal5 keepout 0 short_edges 0
    port_edge north macro_edge south macro_rows 0
    edges {
        north {clk_core bank_req_* bank_rsp_* perm_* red_*}
        west_north {issue_* cfg_* scan_* rst_core_n test_mode}
    }
}
set target(cle_top) {
    utilization {} aspect 1.4 aspect_of die chains 20 chain_limit 800 layers Metal1-TopMetal1 keepout 300.0 short_edges 1
    port_edge {} macro_edge {} macro_rows 1
    banks {RM_IHPSG13_1P_512x32_* 2} slice_gap 30.0 side_fill 0.6
    east_column {masters RM_IHPSG13_2P_256x32_* cells u_ring.*}
    edges {
        west {clk_core rst_core_n op_* smp_*}
        east {clk_sym rst_sym_n sym_*}
        south {clk_ring rst_ring_n ring_* scan_* test_mode}
    }
}
set target(cle_slice_m3) [dict replace $target(cle_slice) chain_limit 900]
set target(cle_top_m3) [dict replace $target(cle_top) chain_limit 900]
if {![info exists target($level)]} {
    stop "no targets for $level"
}
set goal $target($level)
set chain_limit [dict get $goal chain_limit]

set db_file $build_dir/place/$level.odb
if {[info exists ::env(CHECK_DB)]} {
    puts "floorplan_check: database override $::env(CHECK_DB)"
    set db_file $::env(CHECK_DB)
}
if {![file exists $db_file]} {
    stop "missing $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global micron
    expr {$value / $micron}
}

# SETTINGS
puts "settings of $level"
check {$signal_layers eq [dict get $goal layers]} "routing layers $signal_layers, target [dict get $goal layers]"
check {[llength $scan_chains] == [dict get $goal chains]} "[llength $scan_chains] chains in the settings, target [dict get $goal chains]"
check {$scan_chain_limit <= $chain_limit} "chain limit $scan_chain_limit, at most $chain_limit"
if {[dict get $goal utilization] ne ""} {
    check {abs($core_utilization - [dict get $goal utilization]) <= 0.01} \
        "floorplan utilization setting [format %.3f $core_utilization], target [dict get $goal utilization] +-0.01"
}
if {[info exists top_aspect]} {
    check {abs($top_aspect / [dict get $goal aspect] - 1.0) <= 0.01} "aspect setting $top_aspect, target [dict get $goal aspect] +-1%"
}
if {[info exists core_aspect]} {
    check {abs($core_aspect / [dict get $goal aspect] - 1.0) <= 0.01} "aspect setting $core_aspect, target [dict get $goal aspect] +-1%"
}
if {[dict get $goal keepout] > 0} {
    check {[info exists keepout_size] && $keepout_size == [dict get $goal keepout]} "keep-out setting [expr {[info exists keepout_size] ? $keepout_size : {none}}], target [dict get $goal keepout] um"
}

# OUTLINE
puts "outline of $level"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "  die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um (%.4f:1)" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {$core_width / $core_height}]]
if {[dict get $goal aspect_of] eq "core"} {
    set aspect [expr {$core_width / $core_height}]
} else {
    set aspect [expr {$die_width / $die_height}]
}
check {abs($aspect / [dict get $goal aspect] - 1.0) <= 0.01} \
    [format "%s aspect %.4f, target %s +-1%%" [dict get $goal aspect_of] $aspect [dict get $goal aspect]]

# The floorplan sizes the core from the synthesized netlist, before scan
# flops, ties and buffers, so utilization at floorplan is measured on it.
if {[dict get $goal utilization] ne ""} {
    set netlist $build_dir/synth/synth.v
    if {![file exists $netlist]} {
        stop "missing $netlist"
    }
    set db [ord::get_db]
    set cell_area 0.0
    set cells 0
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
            set master [$db findMaster $name]
            if {$master ne "NULL"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                incr cells
            }
        }
    }
    close $stream
    if {$cells == 0} {
        stop "no cells read from $netlist"
    }
    set utilization [expr {$cell_area / ($core_width * $core_height)}]
    check {abs($utilization - [dict get $goal utilization]) <= 0.01} \
        [format "utilization at floorplan %.2f%% (%d cells, %.0f um2), target %.0f%% +-1 point" \
            [expr {100 * $utilization}] $cells $cell_area [expr {100 * [dict get $goal utilization]}]]
}

# KEEP-OUT
if {[dict get $goal keepout] > 0} {
    puts "keep-out of $level"
    set size [expr {round([dict get $goal keepout] * $micron)}]
    set keep_x [expr {[$die xMax] - $size}]
    set keep_y [expr {[$die yMax] - $size}]
    set intruders 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $keep_x && [$box yMax] > $keep_y} {
            incr intruders
        }
    }
    check {$intruders == 0} "$intruders cells in the northeast keep-out"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keep_x && [$box yMin] <= $keep_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            check {[lsearch -exact $blocked [$layer getName]] >= 0} "routing blockage over the keep-out on [$layer getName]"
        }
    }
}

# PORT EDGES
# An edge with the suffix _north holds its pins in the northern third.
proc pin_edge {bterm} {
    global die
    set box ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set box $shape
        }
    }
    if {$box eq ""} {
        return none
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    if {$edge eq "west" && $y > [$die yMin] + 2 * [$die dy] / 3} {
        return west_north
    }
    return $edge
}

puts "port edges of $level"
set misplaced {}
set unmatched {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set name [$bterm getName]
    set wanted ""
    dict for {edge patterns} [dict get $goal edges] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$wanted eq ""} {
        lappend unmatched $name
        continue
    }
    set edge [pin_edge $bterm]
    if {$edge ne $wanted && !($wanted eq "west" && $edge eq "west_north")} {
        lappend misplaced "$name ($edge, wanted $wanted)"
    }
}
check {![llength $unmatched]} "$count ports, [llength $unmatched] in no edge rule [lrange $unmatched 0 4]"
check {![llength $misplaced]} "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# MACRO ORIENTATION
# A macro's pin edge, from its signal pins in its own view, must face the
# die's horizontal centre line: the logic above a slice's SRAM, and the
# centre strip at the top.
proc master_edge {master} {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
                incr pins
            }
        }
    }
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    set distance [dict create west $x east [expr {[$master getWidth] - $x}] south $y north [expr {[$master getHeight] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distance] 0
}

set turned {
    R0 {north north south south east east west west}
    MX {north south south north east east west west}
    MY {north north south south east west west east}
    R180 {north south south north east west west east}
}

puts "macros of $level"
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macro_count
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set wanted [expr {$centre < $middle ? "north" : "south"}]
    if {![dict exists $turned $orient]} {
        check 0 "[$inst getName] has orientation $orient"
        continue
    }
    set facing [dict get [dict get $turned $orient] [master_edge $master]]
    check {$facing eq $wanted} "[$inst getName] ([$master getName], $orient) pins face $facing, wanted $wanted"
}
check {$macro_count > 0} "$macro_count macros"

# LONG EDGES
# The port edge is a long side of the block, and its macros lie along the
# opposite long side, within a row of the core edge.
if {[dict get $goal port_edge] ne ""} {
    puts "long edges of $level"
    set port_edge [dict get $goal port_edge]
    set long [expr {$port_edge in {north south} ? $die_width >= $die_height : $die_height >= $die_width}]
    check {$long} [format "port edge %s is a long edge of the %.2f x %.2f um die" $port_edge $die_width $die_height]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set macro_edge [dict get $goal macro_edge]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set gap [um [dict get [dict create \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
            west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]] $macro_edge]]
        set along [expr {$macro_edge in {north south} ? [$box dx] > [$box dy] : [$box dy] > [$box dx]}]
        check {$along && $gap >= 0 && $gap <= $row_height} \
            [format "%s lies along the %s core edge, %.2f um from it (at most %.2f), long side along it: %s" \
                [$inst getName] $macro_edge $gap $row_height [expr {$along ? "yes" : "no"}]]
    }
}

# SHORT EDGES
# A block's pins on its short edges (nearest a short side of the placed block)
# must face away from every other block of its row, since the channel
# between two blocks is too narrow for them, and lie in the half of the edge
# nearer the die's horizontal centre line, which the spine follows.
if {[dict get $goal short_edges]} {
    puts "short edges of $level"
    lassign [split [dict get $goal layers] -] bottom_layer top_layer
    set upright_tracks 0.0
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
    set blocks_placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $blocks} {
            lappend blocks_placed $inst
        }
    }
    check {[llength $blocks_placed] > 0} "[llength $blocks_placed] placed blocks"
    foreach inst $blocks_placed {
        set box [$inst getBBox]
        set sides {}
        set sum_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
            set distance [dict create \
                west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
            set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
            if {$side in {west east}} {
                lappend sides $side
                set sum_y [expr {$sum_y + $y}]
                incr pins
            }
        }
        set sides [lsort -unique $sides]
        if {![check {$pins > 0 && [llength $sides] == 1} "[$inst getName] has $pins pins on one short edge ($sides)"]} {
            continue
        }
        set neighbours {}
        foreach other $blocks_placed {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {($sides eq "west" && [$other_box xMax] <= [$box xMin]) || ($sides eq "east" && [$other_box xMin] >= [$box xMax])} {
                lappend neighbours [$other getName]
            }
        }
        check {![llength $neighbours]} "[$inst getName] short-edge pins face $sides, blocks that way: [llength $neighbours] $neighbours"
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set pins_y [expr {$sum_y / $pins}]
        set inward [expr {abs($pins_y - $middle) < abs($centre - $middle)}]
        check {$inward} [format "%s short-edge pins at %.0f um, block centre at %.0f um, die centre line at %.0f um" \
            [$inst getName] [um $pins_y] [um $centre] [um $middle]]

        # The channel that the pins face runs from the block to the next
        # macro beside it (none if one overlaps the block) or to the core
        # edge, and holds every short-edge wire at the share side_fill of the
        # upright tracks.
        if {$sides eq "west"} {
            set channel_end [$core xMin]
        } else {
            set channel_end [$core xMax]
        }
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {$other eq $inst || ![[$other getMaster] isBlock] || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {$sides eq "west" && [$other_box xMin] < [$box xMin]} {
                set channel_end [expr {max($channel_end, min([$other_box xMax], [$box xMin]))}]
            } elseif {$sides eq "east" && [$other_box xMax] > [$box xMax]} {
                set channel_end [expr {min($channel_end, max([$other_box xMin], [$box xMax]))}]
            }
        }
        set channel [um [expr {abs($channel_end - ($sides eq "west" ? [$box xMin] : [$box xMax]))}]]
        set needed [expr {$pins / $upright_tracks / [dict get $goal side_fill]}]
        check {$channel >= $needed} [format "%s side channel %.2f um to the %s, %d wires need %.2f um at %.0f%% of %.2f tracks per um" \
            [$inst getName] $channel $sides $pins $needed [expr {100 * [dict get $goal side_fill]}] $upright_tracks]
    }
}

# MACRO ROWS
# The slices stand in a north and a south row, at most slice_gap apart
# within a row. The banks fill the strip between the rows, and each slice
# has its banks under it, those within its width on its side of the centre
# line. The FIFO SRAMs and the ring node's cells lie east of the slices.
if {[dict get $goal macro_rows]} {
    puts "macro rows of $level"
    lassign [dict get $goal banks] bank_pattern banks_per_slice
    set slices_placed {}
    set banks_placed {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $name in $blocks} {
            lappend slices_placed $inst
        } elseif {[string match $bank_pattern $name]} {
            lappend banks_placed $inst
        }
    }
    check {[llength $slices_placed] > 0 && [llength $banks_placed] == $banks_per_slice * [llength $slices_placed]} \
        "[llength $slices_placed] slices, [llength $banks_placed] banks, $banks_per_slice banks a slice"
    set north_low [$die yMax]
    set south_high [$die yMin]
    set slices_east [$core xMin]
    foreach inst $slices_placed {
        set box [$inst getBBox]
        set half [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "north" : "south"}]
        lappend row($half) [list [$box xMin] $inst]
        if {$half eq "north"} {
            set north_low [expr {min($north_low, [$box yMin])}]
        } else {
            set south_high [expr {max($south_high, [$box yMax])}]
        }
        set slices_east [expr {max($slices_east, [$box xMax])}]
    }
    foreach half {north south} {
        if {![check {[info exists row($half)]} "slices in the $half row"]} {
            continue
        }
        set previous ""
        foreach item [lsort -integer -index 0 $row($half)] {
            set inst [lindex $item 1]
            if {$previous ne ""} {
                set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
                check {$gap >= 0 && $gap <= [dict get $goal slice_gap]} \
                    [format "%s to %s: %.2f um apart, at most %.2f" [$previous getName] [$inst getName] $gap [dict get $goal slice_gap]]
            }
            set previous $inst
        }
    }
    set outside {}
    foreach bank $banks_placed {
        set box [$bank getBBox]
        if {[$box yMin] < $south_high || [$box yMax] > $north_low} {
            lappend outside [$bank getName]
        }
    }
    check {![llength $outside]} [format "%d banks outside the strip between the slice rows (y %.2f to %.2f um) %s" \
        [llength $outside] [um $south_high] [um $north_low] [lrange $outside 0 3]]
    foreach inst $slices_placed {
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
        set under {}
        foreach bank $banks_placed {
            set bank_box [$bank getBBox]
            set bank_north [expr {([$bank_box yMin] + [$bank_box yMax]) / 2.0 > $middle}]
            if {$bank_north == $north && [$bank_box xMin] >= [$box xMin] && [$bank_box xMax] <= [$box xMax]} {
                lappend under [$bank getName]
            }
        }
        check {[llength $under] == $banks_per_slice} "[$inst getName] has [llength $under] banks under it, target $banks_per_slice: $under"
    }
    set column [dict get $goal east_column]
    set memories 0
    foreach inst [$block getInsts] {
        if {[string match [dict get $column masters] [[$inst getMaster] getName]]} {
            incr memories
            check {[[$inst getBBox] xMin] >= $slices_east} \
                [format "%s at x %.2f um, east of the slices (%.2f um)" [$inst getName] [um [[$inst getBBox] xMin]] [um $slices_east]]
        }
    }
    check {$memories > 0} "$memories memories of the east column"
    set members 0
    set west_most ""
    foreach inst [$block getInsts] {
        if {[string match [dict get $column cells] [$inst getName]]} {
            incr members
            if {$west_most eq "" || [[$inst getBBox] xMin] < [[$west_most getBBox] xMin]} {
                set west_most $inst
            }
        }
    }
    if {[check {$members > 0} "$members cells of [dict get $column cells]"]} {
        check {[[$west_most getBBox] xMin] >= $slices_east} [format "%s cells from x %.2f um (%s), east of the slices (%.2f um)" \
            [dict get $column cells] [um [[$west_most getBBox] xMin]] [$west_most getName] [um $slices_east]]
    }
}

# SCAN CHAINS
# Each chain is traced from its scan input port through scan data pins,
# lockup latches, hold buffers and hardened blocks to its scan output port.
# A block's own chain length comes from the block's check.
set block_chains {}
foreach name $blocks {
    set file $out_dir/$block_level($name).chains
    if {![file exists $file]} {
        stop "missing $file, from the check of $block_level($name)"
    }
    set stream [open $file]
    dict set block_chains $name [read -nonewline $stream]
    close $stream
}

proc scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc lockup {inst} {
    string match sg13g2_dll* [[$inst getMaster] getName]
}

proc single_input {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

# Next chain elements reached from a net: {kind object}, where kind is flop,
# latch, block (with the pin) or port.
proc next_elements {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend found [list block $iterm]
            }
        } elseif {[scan_flop $inst]} {
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            }
        } elseif {[lockup $inst]} {
            if {$pin eq "D"} {
                lappend found [list latch $inst]
            }
        } elseif {$depth < 64 && [single_input $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_elements [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A scan flop has two outputs, and the chain may leave on either of them.
proc chain_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [next_elements [$iterm getNet] 0]] > 0} {
                return [$iterm getNet]
            }
        }
    }
    return [output_net $inst]
}

# A synchronizer's first stage drives only the next stage's D.
proc next_stage {inst} {
    global scan_sync_pattern
    if {![string match $scan_sync_pattern [$inst getName]]} {
        return ""
    }
    set net [output_net $inst]
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" && [scan_flop $other] && [string match $scan_sync_pattern [$other getName]]} {
            return $other
        }
    }
    return ""
}

puts "scan chains of $level"
set chain_lengths {}
set stitched 0
set chain_count 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_inputs [list $index $bterm]
    }
}
foreach item [lsort -integer -index 0 $scan_inputs] {
    lassign $item index bterm
    incr chain_count
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        check 0 "scan_in\[$index\] is not connected"
        continue
    }
    set own 0
    set inside 0
    set end ""
    set broken ""
    set previous ""
    while {$end eq ""} {
        set elements [next_elements $net 0]
        if {[llength $elements] != 1} {
            set broken "[llength $elements] successors after [$net getName]"
            break
        }
        lassign [lindex $elements 0] kind object
        if {$previous ne ""} {
            set stage [next_stage $previous]
            if {$stage ne "" && !($kind eq "flop" && $object eq $stage)} {
                set broken "leaves the synchronizer first stage [$previous getName]"
                break
            }
        }
        set previous ""
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                incr own
                set previous $object
                set net [chain_net $object]
            }
            latch {
                set net [chain_net $object]
            }
            block {
                set inst [$object getInst]
                set block_name [[$inst getMaster] getName]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> block_index
                if {![dict exists $block_chains $block_name]} {
                    set broken "enters $block_name, which has no chain lengths"
                    break
                }
                incr inside [lindex [dict get $block_chains $block_name] $block_index]
                set net [[$inst findITerm "scan_out\[$block_index\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            set broken "ends on an open output"
            break
        }
    }
    if {$broken ne ""} {
        check 0 "chain scan_in\[$index\] $broken"
        continue
    }
    set length [expr {$own + $inside}]
    dict set chain_lengths $index $length
    incr stitched $own
    check {$end eq "scan_out\[$index\]" && $length <= $scan_chain_limit && $length <= $chain_limit} \
        "chain $index: $length flops ($own here, $inside in blocks) to $end, at most [expr {min($scan_chain_limit, $chain_limit)}]"
}
check {$chain_count == [dict get $goal chains]} "$chain_count scan inputs, target [dict get $goal chains]"

# Spare registers stay off the chains (specification, Spare cells); their
# inputs are tied, which the spare check judges.
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr flops
    }
}
check {$stitched == $flops} "$stitched of $flops scan flops on a chain, $spares spare registers off the chains"

if {$failures} {
    puts "floorplan_check: $failures failed"
    puts "floorplan_check: FAIL"
    exit 1
}
# The level above reads these lengths.
set stream [open $out_dir/$level.chains w]
puts $stream [lmap index [lsort -integer [dict keys $chain_lengths]] { dict get $chain_lengths $index }]
close $stream
puts "floorplan_check: PASS"
