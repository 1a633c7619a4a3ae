source flow/config.tcl
set ::clock_tree_built 1
set round $::env(FLOW_ECO_ROUND)
set last_round [expr {$::env(FLOW_ECO_ROUND) == $::env(FLOW_ECO_ROUNDS)}]
open_stage [expr {$round == 1 ? "route" : "eco"}]

set setup_margin 0.3
set hold_margin 0.1
set shift_hold_margin 0.05
set antenna_margin 10
source_hook eco

# A round repairs only where the extracted wires fall this far below the
# margins, so that the stage ends on a layout whose own extraction meets them.
set setup_floor [expr {$setup_margin - 0.02}]
set hold_floor [expr {$hold_margin - 0.02}]
set shift_hold_floor [expr {$shift_hold_margin - 0.02}]

# PARASITICS
# Each round times the layout on its own routed wires, extracted as the
# sign-off extracts them: the route stage's for the first round, the last
# round's reroute for the others.
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco/round${round}_$corner.spef
}

# The port budgets take their reference clock pin from the arrivals when the
# constraints are read, so they are read again on the extracted wires.
read_sdc $sdc(func)
apply_block_budgets

# TIMING OF THE ROUND
set test_ports [get_ports {scan_en test_mode}]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
unset_case_analysis $test_ports
set shift_hold [worst_slack -min -corner fast]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set_case_analysis 0 $test_ports
set summary [format "round %d: setup %.3f ns, hold %.3f ns, hold without case analysis %.3f ns, %d limit violations" \
    $round $setup $hold $shift_hold $limits]
puts "eco: $summary"
set log [open $build_dir/eco/rounds.txt [expr {$round == 1 ? "w" : "a"}]]
puts $log $summary
close $log

set met [expr {$setup >= $setup_floor && $hold >= $hold_floor && $shift_hold >= $shift_hold_floor && $limits == 0}]
if {$met || $last_round} {
    if {!$met} {
        puts "eco: round $round is the last and misses a floor; the layout goes on as it is"
    }
    set done [open $build_dir/eco/done w]
    puts $done $summary
    close $done
    if {$round == 1} {
        save_stage eco
    }
    exit
}

# TIMING REPAIR
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set hold_cells_before [llength [get_cells -quiet hold*]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_shift_hold $shift_hold_margin
detailed_placement
puts "eco: round $round added [expr {[llength [get_cells -quiet hold*]] - $hold_cells_before}] hold cells"

# Every net that touches a new, resized or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
if {[check_antennas]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    check_antennas
}

save_stage eco
