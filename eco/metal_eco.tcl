# Release 1.3 on release 1.2's routed top: STATUS bit 5 (symbol word
# discarded) made from spare cells, in metal and vias alone.
source flow/config.tcl
set ::clock_tree_built 1
read_views
read_db build/cle_top/final/cle_top.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out_dir $build_dir/eco
file mkdir $out_dir

# Wiring faults of the base, which the spliced layout may not exceed
set file [open $out_dir/base_wiring_faults.txt w]
puts $file [check_wiring -verbose]
close $file

# QUERIES
# Instances by their names without DEF escapes
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc inst {name} {
    if {![dict exists $::instances $name]} {
        error "eco: no instance $name"
    }
    return [dict get $::instances $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net's driver stands; a port counts at its pin.
proc net_point {net} {
    set iterm [driver $net]
    if {$iterm ne ""} {
        return [center [$iterm getInst]]
    }
    return [center [[lindex [$net getITerms] 0] getInst]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A net's source through buffers and inverters, with the number of
# inversions on the way
proc net_root {net} {
    set inversions 0
    while {1} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list $net $inversions]
        }
        set master [master_name [$iterm getInst]]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net [$iterm getInst] A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net [$iterm getInst] A]
            incr inversions
        } else {
            return [list $net $inversions]
        }
    }
}

# Nets that carry the same signal as this one through buffers and
# inverter pairs
set net_roots [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        lassign [net_root $net] root inversions
        dict lappend net_roots [list [$root getName] [expr {$inversions % 2}]] $net
    }
}

proc copies {net} {
    lassign [net_root $net] root inversions
    return [dict get $::net_roots [list [$root getName] [expr {$inversions % 2}]]]
}

# Output of a gate of this master whose inputs carry exactly these signals
proc signal_key {net} {
    lassign [net_root $net] root inversions
    return "[$root getName]/[expr {$inversions % 2}]"
}

proc gate_output {master_pattern signals} {
    set wanted [lsort [lmap net $signals {signal_key $net}]]
    set found {}
    foreach net [copies [lindex $signals 0]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match $master_pattern [master_name $inst]]} {
                continue
            }
            set inputs {}
            set output ""
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$pin isInputSignal]} {
                    lappend inputs [signal_key $pin_net]
                } elseif {[$pin isOutputSignal]} {
                    set output $pin_net
                }
            }
            if {[lsort $inputs] eq $wanted && $output ne "" && [lsearch -exact $found $output] < 0} {
                lappend found $output
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] outputs of $master_pattern on [lmap net $signals {$net getName}]"
    }
    return [lindex $found 0]
}

proc q_net {name} {
    return [pin_net [inst $name] Q]
}

# Input of a cell, by the pin that its output drives
proc driver_input {net pin master_pattern} {
    set iterm [driver $net]
    if {$iterm eq "" || ![string match $master_pattern [master_name [$iterm getInst]]]} {
        error "eco: [$net getName] is not driven by $master_pattern"
    }
    return [pin_net [$iterm getInst] $pin]
}

# SIGNALS OF THE BASE
# Offers to the symbol FIFO: each gate gives the complement of one valid.
set offer_valid [q_net {u_seq.offer_valid[3]$_DFF_PP0_}]
set offer_low {}
foreach lane {0 1 2 3} {
    lappend offer_low [gate_output sg13g2_nand3_* [list $offer_valid \
        [q_net "u_permute.cap_valid\[$lane\]\$_DFF_PP0_"] [q_net "u_seq.offer_lanes\[3\]\[$lane\]\$_DFF_PP0_"]]]
}
set chip_low [gate_output sg13g2_nand2_* [list $offer_valid [q_net {u_seq.offer_chip[3]$_DFF_PP0_}]]]

# The write side takes words while open and not cleared from the read side.
set fifo_closed [gate_output sg13g2_nand2_* [list [q_net {u_fifo.wr_state[0]$_DFFE_PP0P_}] [q_net {u_fifo.wr_state[1]$_DFFE_PP0P_}]]]
set write_live [gate_output sg13g2_nor2_* [list $fifo_closed [q_net {u_fifo.u_rd_req_sync.stage[1]$_DFF_PP0_}]]]

# STATUS bit 1 holds the clearing write's decode: its register's next state
# is a21o(nand2b(clear_low, wdata[1]), bit, event), and clear_low is
# nand2b(write_low, address_is_status).
set overrun_hold [driver_input [pin_net [inst {u_cfg.status_overrun$_DFF_PP0_}] D] A1 sg13g2_a21o_*]
set clear_low [driver_input $overrun_hold A_N sg13g2_nand2b_*]
set status_address [driver_input $clear_low B sg13g2_nand2b_*]

# The answer register's bit 5 takes the read value's complement on A2 of
# its last gate, o21ai(local_low, read_low, slice_term).
set answer_bit [inst {u_cfg.core_rdata[5]$_DFF_P_}]
set answer_gate [[driver [pin_net $answer_bit D]] getInst]
if {![string match sg13g2_o21ai_* [master_name $answer_gate]]} {
    error "eco: bit 5 of the answer is not driven by an o21ai"
}
set read_low [pin_net $answer_gate A2]
set write_data [q_net {u_ring.ring_wdata[5]$_DFFE_PP_}]

foreach name {offer_valid chip_low fifo_closed write_live clear_low status_address read_low write_data} {
    puts [format "eco: %-15s %-20s %d loads" $name [[set $name] getName] [loads [set $name]]]
}
foreach net $offer_low {
    puts [format "eco: %-15s %-20s %d loads" offer_low [$net getName] [loads $net]]
}

# SPARE GROUPS
# A group is free while each of its cells has every input on one of its own
# tie cells and no output in use.
set group_cells [dict create]
foreach name [dict keys $instances spare_g*] {
    if {[regexp {^spare_g([0-9]+)_([a-z]+[0-9]+)$} $name -> group role]} {
        dict set group_cells $group $role [dict get $instances $name]
    }
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            return 0
        }
        set source [driver $net]
        if {$source eq "" || ![string match [string range [$inst getName] 0 9]_tie* [[$source getInst] getName]]} {
            return 0
        }
    }
    return 1
}

set free_groups {}
dict for {group cells} $group_cells {
    set free 1
    dict for {role cell} $cells {
        if {![string match tie* $role] && ![spare_free $cell]} {
            set free 0
        }
    }
    if {$free} {
        lappend free_groups $group
    }
}
puts "eco: [llength $free_groups] of [dict size $group_cells] spare groups free"

# Nearest unused spare of a role (inv, nand, nor, aoi, reg ...) in a group
# that was free before this change. The base route ran wires along pins
# that were left open, and the router can't reach such a pin while those
# wires are held; a spare that an earlier attempt found so is passed over.
set used_spares {}
set passed_over {}
if {[file exists $out_dir/passed_over.txt]} {
    set passed_over [split [string trim [read [open $out_dir/passed_over.txt]]] "\n"]
    puts "eco: passed over: $passed_over"
}
proc take_spare {role point} {
    set best ""
    foreach group $::free_groups {
        dict for {name cell} [dict get $::group_cells $group] {
            if {[regexp "^${role}\[0-9\]+$" $name] && [lsearch -exact $::used_spares $cell] < 0} {
                if {[lsearch -exact $::passed_over [$cell getName]] >= 0} {
                    continue
                }
                set gap [distance [center $cell] $point]
                if {$best eq "" || $gap < $best_gap} {
                    set best $cell
                    set best_gap $gap
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $role"
    }
    lappend ::used_spares $best
    puts [format "eco: %-18s for %-4s %.1f um from its target" [$best getName] $role [expr {$best_gap / double($::micron)}]]
    return $best
}

# Nearest net that carries a signal and can take one more load
proc tap {signal point} {
    set best ""
    foreach net [copies $signal] {
        if {[loads $net] >= 8} {
            continue
        }
        set gap [distance [net_point $net] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no copy of [$signal getName] with room for a load"
    }
    return $best
}

# CONNECTIONS
# An input taken into use leaves its tie; a tie cell left without loads is
# recorded.
set changed_nets {}
set freed_ties {}
# The spare gates are dont_touch, which bars any change of their pins, so
# each edit lifts it for its own step.
proc connect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::changed_nets $old
        set source [driver $old]
        if {$source ne "" && [loads $old] == 0 && [string match spare_g*_tie* [[$source getInst] getName]]} {
            lappend ::freed_ties [[$source getInst] getName]
        }
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::changed_nets $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Next register of a scan chain, through the chain's buffers and delay cells,
# with the net at its scan input
proc scan_successor {register} {
    set nets [list [pin_net $register Q]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [master_name $inst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $net]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [pin_net $inst X]
            }
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# THE PATCH
# The edits form one session of the global router, which routes only the
# nets they touch.
global_route -start_incremental

# The register sits by the STATUS decode and the answer's bit 5.
set status_register [take_spare reg [mean_point [list [net_point $clear_low] [net_point $status_address] [center $answer_gate]]]]
set register_point [center $status_register]

# Its clock comes from the nearest clk_core leaf that can take a sink and
# clocks a scan register. The new register joins the chain after that
# register, one whose next register is on the leaf too where there is such.
proc leaf_neighbour {leaf point} {
    set best ""
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set next [scan_successor $inst]
        if {$next eq ""} {
            continue
        }
        set same_leaf [expr {[pin_net [lindex $next 0] CLK] eq $leaf}]
        set gap [distance [center $inst] $point]
        if {$best eq "" || $same_leaf > $best_same || ($same_leaf == $best_same && $gap < $best_gap)} {
            set best [list $inst {*}$next $same_leaf]
            set best_same $same_leaf
            set best_gap $gap
        }
    }
    return $best
}

set core_clock [pin_net [inst {u_cfg.status_overrun$_DFF_PP0_}] CLK]
set leaves {}
foreach net [copies $core_clock] {
    if {[string match clknet_leaf_* [$net getName]] && [loads $net] < 8} {
        lappend leaves [list $net [distance [net_point $net] $register_point]]
    }
}
set leaf ""
foreach candidate [lsort -integer -index 1 $leaves] {
    lassign $candidate net gap
    set found [leaf_neighbour $net $register_point]
    if {$found ne ""} {
        set leaf $net
        lassign $found neighbour chain_next chain_net same_leaf
        break
    }
}
if {$leaf eq ""} {
    error "eco: no clk_core leaf with room and a scan register"
}
puts [format "eco: clock leaf %s, %d sinks before, %.1f um" [$leaf getName] [loads $leaf] [expr {$gap / double($micron)}]]
puts "eco: scan chain [$neighbour getName] -> new register -> [$chain_next getName] (same leaf: $same_leaf)"

set status_net [new_net eco_status_discard]
connect $status_register CLK $leaf
connect $status_register RESET_B [tap [pin_net [inst {u_cfg.status_overrun$_DFF_PP0_}] RESET_B] $register_point]
connect $status_register SCE [tap [pin_net $neighbour SCE] $register_point]
connect $status_register SCD $chain_net
connect $chain_next SCD $status_net
connect $status_register Q $status_net

# Event: a word offered while the write side is not live
set any_low [new_net eco_discard_any01]
set gate [take_spare nand [mean_point [list [net_point [lindex $offer_low 0]] [net_point [lindex $offer_low 1]]]]]
connect $gate A [lindex $offer_low 0]
connect $gate B [lindex $offer_low 1]
connect $gate Y $any_low
set any_high [new_net eco_discard_any23]
set gate [take_spare nand [mean_point [list [net_point [lindex $offer_low 2]] [net_point [lindex $offer_low 3]]]]]
connect $gate A [lindex $offer_low 2]
connect $gate B [lindex $offer_low 3]
connect $gate Y $any_high
set lanes_idle [new_net eco_discard_lanes_idle]
set gate [take_spare nor [mean_point [list [net_point $any_low] [net_point $any_high]]]]
connect $gate A $any_low
connect $gate B $any_high
connect $gate Y $lanes_idle
set event [new_net eco_discard_event]
set gate [take_spare aoi [mean_point [list [net_point $lanes_idle] [net_point $chip_low] [net_point $write_live]]]]
connect $gate A1 $lanes_idle
connect $gate A2 [tap $chip_low [center $gate]]
connect $gate B1 [tap $write_live [center $gate]]
connect $gate Y $event

# Sticky bit, cleared by a write of 1 to bit 5 of STATUS
set clear [new_net eco_status_clear]
set gate [take_spare inv [mean_point [list [net_point $clear_low] $register_point]]]
connect $gate A [tap $clear_low [center $gate]]
connect $gate Y $clear
set keep [new_net eco_discard_keep]
set gate [take_spare nand [mean_point [list [net_point $clear] $register_point]]]
connect $gate A $clear
connect $gate B [tap $write_data [center $gate]]
connect $gate Y $keep
set next_low [new_net eco_discard_next_low]
set gate [take_spare aoi $register_point]
connect $gate A1 $status_net
connect $gate A2 $keep
connect $gate B1 $event
connect $gate Y $next_low
set next [new_net eco_discard_next]
set gate [take_spare inv $register_point]
connect $gate A $next_low
connect $gate Y $next
connect $status_register D $next

# Read value: bit 5 of STATUS, into the answer's last gate
set read_value [new_net eco_read_bit5]
set gate [take_spare inv [mean_point [list [net_point $read_low] [center $answer_gate]]]]
connect $gate A $read_low
connect $gate Y $read_value
set read_low_new [new_net eco_read_bit5_low]
set gate [take_spare aoi [mean_point [list $register_point [net_point $status_address] [center $answer_gate]]]]
connect $gate A1 $status_net
connect $gate A2 [tap $status_address [center $gate]]
connect $gate B1 $read_value
connect $gate Y $read_low_new
connect $answer_gate A2 $read_low_new

set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $used_spares] spares used, [llength $changed_nets] nets changed, ties left without loads: $freed_ties"
foreach net $changed_nets {
    puts [format "eco: net %-28s %d loads" [$net getName] [loads $net]]
}

write_def $out_dir/edits.def

# LISTS
# Spares taken into use with their new connections, and the tie cells that
# the change left without loads
set file [open $out_dir/spares_used.csv w]
puts $file "instance,cell,group,pin,net"
foreach cell [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
    regexp {^spare_g([0-9]+)_} [$cell getName] -> group
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $file [join [list [$cell getName] [master_name $cell] [scan $group %d] [[$iterm getMTerm] getName] [string map {\\ {}} [$net getName]]] ,]
        }
    }
}
close $file
set file [open $out_dir/ties_unloaded.txt w]
foreach name [lsort -unique $freed_ties] {
    puts $file $name
}
close $file
set changed_file [open $out_dir/changed_nets.txt w]
foreach net $changed_nets {
    puts $changed_file [$net getName]
}
close $changed_file

# HELD WIRES
# The router moves other nets' wires to make way for new ones, whatever
# their flags. From here the session is a scratch copy: every other net with
# wires near the change becomes special, its shapes special wires, which the
# router leaves alone. Only the changed nets' wiring is kept from it.
set window_margin [expr {round(60.0 * $micron)}]
set window ""
foreach net $changed_nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$window eq ""} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x0 y0 x1 y1
            set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $window_margin}] [expr {$y0 - $window_margin}] [expr {$x1 + $window_margin}] [expr {$y1 + $window_margin}]]
puts [format "eco: wires held within %.1f %.1f %.1f %.1f um" {*}[lmap value $window {expr {$value / double($micron)}}]]

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $changed_nets $net] >= 0} {
        continue
    }
    set box [$wire getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            lassign [odb::dbShape_getViaXY $shape] x y
            odb::dbSBox_create $special $via $x $y STRIPE
        } else {
            odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] STRIPE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
    incr held_nets
}
puts "eco: $held_nets nets held as $held_shapes special shapes"

# ROUTING
# The changed nets keep to Metal1 up to the top layer given (Metal4 at most).
# Antennas are cured with metal alone, so that no cell is added.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal4"}]
foreach net $changed_nets {
    set_net_routing -layers Metal1-$top_layer [$net getName]
}
global_route -end_incremental
detailed_route -bridge_antennas -verbose 1 -output_drc $out_dir/route_drc.rpt

# A violation at a spare's pins passes that spare over in the next attempt.
set violations [detailed_route_num_drvs]
if {$violations} {
    set report [read [open $out_dir/route_drc.rpt]]
    set blocked {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $report] {
        set found 0
        foreach cell $used_spares {
            set box [$cell getBBox]
            if {[$box xMax] >= $x0 * $micron && [$box xMin] <= $x1 * $micron && [$box yMax] >= $y0 * $micron && [$box yMin] <= $y1 * $micron} {
                lappend blocked [$cell getName]
                set found 1
            }
        }
        if {!$found} {
            error "eco: a route violation at $x0 $y0 lies at no spare"
        }
    }
    set file [open $out_dir/passed_over.txt a]
    foreach name [lsort -unique $blocked] {
        puts $file $name
    }
    close $file
    close [open $out_dir/retry w]
    puts "eco: $violations route violations, at [lsort -unique $blocked]; the next attempt passes them over"
    exit
}

# Only the changed nets' wiring leaves the scratch copy; the held nets'
# special wires can't all be written as DEF paths.
foreach net $held {
    odb::dbNet_destroySWires $net
}
write_def $out_dir/scratch.def
