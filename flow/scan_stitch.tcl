set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ELEMENTS
# A chain is a list of segments. A plain flop is a segment of its own; the
# stages of a synchronizer stay together in stage order, so that no chain
# ends on a first stage or runs its output anywhere but into the next stage.
proc scan_location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# The database keeps the netlist's escapes (stage\[0\]), which the pattern
# would have to repeat, so names are matched without them.
proc sync_stage {inst pattern} {
    string match $pattern [string map {\\ {}} [$inst getName]]
}

proc next_stage {inst pattern} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set next ""
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        set other [$sink getInst]
        if {$other eq $inst} {
            continue
        }
        if {[[$sink getMTerm] getName] ne "D" || ![scan_flop $other] || ![sync_stage $other $pattern]} {
            return ""
        }
        if {$next ne ""} {
            return ""
        }
        set next $other
    }
    return $next
}

proc scan_segments {insts pattern} {
    global inner_stages
    set member {}
    foreach inst $insts {
        dict set member [$inst getName] $inst
    }
    set following {}
    set preceded {}
    foreach inst $insts {
        if {![sync_stage $inst $pattern]} {
            continue
        }
        set next [next_stage $inst $pattern]
        if {$next ne "" && [dict exists $member [$next getName]]} {
            dict set following [$inst getName] $next
            dict set preceded [$next getName] 1
            dict set inner_stages [$inst getName] 1
        }
    }
    set segments {}
    foreach inst $insts {
        if {[dict exists $preceded [$inst getName]]} {
            continue
        }
        set segment [list $inst]
        while {[dict exists $following [[lindex $segment end] getName]]} {
            lappend segment [dict get $following [[lindex $segment end] getName]]
        }
        lappend segments $segment
    }
    return $segments
}

# Serpentine order over horizontal bands, so that cutting the list gives
# each chain a compact strip of the die.
proc serpentine {segments band} {
    set keyed {}
    foreach segment $segments {
        lassign [scan_location [lindex $segment 0]] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $segment]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Nearest neighbour from the scan input pin.
proc tour {segments start} {
    set left $segments
    set ordered {}
    lassign $start x y
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach segment $left {
            lassign [scan_location [lindex $segment 0]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set segment [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $segment
        lassign [scan_location [lindex $segment end]] x y
    }
    return $ordered
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# An output port driven by a tie cell until now is freed for the chain.
proc free_output {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $bterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $bterm
}

# Links the segments in order from the net data and returns the last
# flop's output net.
proc stitch_segments {segments data} {
    foreach segment $segments {
        foreach inst $segment {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $data
            set data [[$inst findITerm Q] getNet]
        }
    }
    return $data
}

proc nearest_segment {segments location} {
    lassign $location x y
    set best 0
    set best_distance -1
    set index 0
    foreach segment $segments {
        lassign [scan_location [lindex $segment end]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# A chain may end, or enter a block's scan input, only on a flop that is not
# the first or a middle stage of a synchronizer, or the crossing's metastable
# stage would drive scan logic.
proc check_chain_end {segments where} {
    global inner_stages
    set last [lindex $segments end end]
    if {$last eq ""} {
        error "scan_stitch: no flop before $where"
    }
    if {[dict exists $inner_stages [$last getName]]} {
        error "scan_stitch: synchronizer stage [$last getName] before $where"
    }
}

# Length of a block's chain, as the block's own stitch wrote it.
proc block_chain_length {instance index} {
    global block
    set master [[[$block findInst $instance] getMaster] getName]
    set file build/$::block_level($master)/place/scan_chains.txt
    if {![file exists $file]} {
        error "scan_stitch: no chain lengths of $master in $file"
    }
    set channel [open $file]
    set lengths [read $channel]
    close $channel
    set name "scan_out\[$index\]"
    if {![dict exists $lengths $name]} {
        error "scan_stitch: $file has no chain $name"
    }
    dict get $lengths $name
}

# Shares total flops out so that the chains, each with its fixed length
# from a block, come out as even as they can.
proc chain_quotas {fixed total} {
    set low 0
    set high [expr {[tcl::mathfunc::max {*}$fixed] + $total}]
    while {$low < $high} {
        set level [expr {($low + $high) / 2}]
        set room 0
        foreach length $fixed {
            incr room [expr {max(0, $level - $length)}]
        }
        if {$room >= $total} {
            set high $level
        } else {
            set low [expr {$level + 1}]
        }
    }
    set quotas [lmap length $fixed { expr {max(0, $low - $length)} }]
    set excess [expr {[tcl::mathop::+ {*}$quotas] - $total}]
    for {set index 0} {$excess > 0} {incr index} {
        if {[lindex $quotas $index] > 0} {
            lset quotas $index [expr {[lindex $quotas $index] - 1}]
            incr excess -1
        }
    }
    return $quotas
}

# CHAINS
# Every scan flop of a clock joins one of that clock's chains in the level's
# settings, and the chains through blocks take fewer of them by the length
# of the block's chain. Clock-gate test pins are left as they are. A chain
# through a block runs from its input over the level's flops, through the
# block, and ends on the level's flop nearest its output port, so that every
# scan output leaves a flop and meets a clocked budget. The block's scan
# input is driven by a flop of this level and keeps the block's data budget;
# the shift-mode hold repair covers the skew between the two trees.
set inner_stages {}
set chain_lengths {}
set band [expr {int(4 * 3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach clock [lsort -unique [lmap chain $scan_chains { dict get $chain clock }]] {
    set chains {}
    set fixed {}
    foreach chain $scan_chains {
        if {[dict get $chain clock] eq $clock} {
            lappend chains $chain
            if {[dict exists $chain block]} {
                lappend fixed [block_chain_length {*}[dict get $chain block]]
            } else {
                lappend fixed 0
            }
        }
    }
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set segments [serpentine [scan_segments $flops $scan_sync_pattern] $band]
    set total [llength $flops]
    set quotas [chain_quotas $fixed $total]

    set start 0
    set flop_count 0
    set last [expr {[llength $chains] - 1}]
    foreach chain $chains quota $quotas fixed_length $fixed position [lsearch -all $chains *] {
        set group {}
        set members 0
        while {$start < [llength $segments] && ($members < $quota || $position == $last)} {
            set segment [lindex $segments $start]
            lappend group $segment
            incr members [llength $segment]
            incr start
        }
        set in_name [dict get $chain in]
        set out_name [dict get $chain out]
        set out_location [scan_location [$block findBTerm $out_name]]
        if {![llength $group]} {
            error "scan_stitch: no flop of $clock left for $out_name"
        }

        set tail {}
        if {[dict exists $chain block]} {
            set index [nearest_segment $group $out_location]
            set tail [list [lindex $group $index]]
            set group [lreplace $group $index $index]
        }
        set ordered [tour $group [scan_location [$block findBTerm $in_name]]]
        set data [stitch_segments $ordered [port_net $in_name]]

        if {[dict exists $chain block]} {
            lassign [dict get $chain block] instance index
            if {[llength $ordered]} {
                check_chain_end $ordered "the scan input of $instance chain $index"
            }
            set target [$block findInst $instance]
            set pin [$target findITerm "scan_in\[$index\]"]
            $pin connect $data
            set pin [$target findITerm "scan_out\[$index\]"]
            set data [$pin getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create $block ${instance}_scan_out_$index]
                $pin connect $data
            }
            set data [stitch_segments $tail $data]
            set ordered [concat $ordered $tail]
        }

        check_chain_end $ordered $out_name
        set bterm [free_output $out_name]
        $bterm connect $data
        set length [llength [concat {*}$ordered]]
        set chain_length [expr {$length + $fixed_length}]
        if {$chain_length > $scan_chain_limit} {
            error "scan_stitch: chain $out_name holds $chain_length flops, over $scan_chain_limit"
        }
        puts "scan_stitch: chain $out_name on $clock holds $chain_length flops, $length of this level"
        dict set chain_lengths $out_name $chain_length
        incr flop_count $length
    }
    if {$flop_count != $total} {
        error "scan_stitch: $flop_count of $total flops on $clock stitched"
    }
}

# The level above reads these lengths for chains through this level.
file mkdir $build_dir/place
set channel [open $build_dir/place/scan_chains.txt w]
dict for {name length} $chain_lengths {
    puts $channel [list $name $length]
}
close $channel
