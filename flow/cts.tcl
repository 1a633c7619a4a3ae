source flow/config.tcl
open_stage place

set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.1
set shift_hold_margin 0.05
set setup_margin 0.0
source_hook cts

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Skew is bounded, or the
# builder spends it on timing. A level's settings may name the tree's cells
# (cts_buffers) and the cell that drives each cluster of sinks
# (cts_leaf_buffer); otherwise the builder picks them from the library.
set tree_cells {}
if {[info exists cts_buffers]} {
    lappend tree_cells -buf_list $cts_buffers
}
if {[info exists cts_leaf_buffer]} {
    lappend tree_cells -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$tree_cells
set_propagated_clock [all_clocks]

# A clock of a few registers can be left without a tree; one buffer mends it.
foreach clock [all_clocks] {
    foreach source [lmap pin [get_property $clock sources] { get_full_name $pin }] {
        set net [get_nets -of_objects [get_ports $source]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > 1} {
            insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name ${source}_root -net_name ${source}_root
        }
    }
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, so that port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc(func)
estimate_parasitics -placement
apply_block_budgets

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_shift_hold $shift_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
report_clock_skew
save_stage cts
