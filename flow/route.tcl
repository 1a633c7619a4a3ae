source flow/config.tcl
set ::clock_tree_built 1
open_stage cts

set layer_adjustments {}
set hold_margin 0.1
set shift_hold_margin 0.05
set antenna_margin 10
source_hook route

# GLOBAL ROUTE
file mkdir $build_dir/route
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route/route.guide -congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
apply_block_budgets
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_shift_hold $shift_hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas

report_stage route
save_stage route
