source flow/config.tcl
set ::clock_tree_built 1
open_stage route

set setup_margin 0.3
set hold_margin 0.1
set shift_hold_margin 0.05
set antenna_margin 10
source_hook eco

# PARASITICS
# Timing was repaired on global routes, which read hold into the SRAM inputs
# up to 0.11 ns optimistic at the fast corner, and long detours slower than
# estimated. The routed wires, extracted as the sign-off extracts them,
# replace those estimates.
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco/${level}_$corner.spef
}
apply_block_budgets
report_stage route

# TIMING REPAIR
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $shift_hold_margin
detailed_placement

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

report_stage eco
save_stage eco
