# DESIGN
set top cle_slice
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/slice/*.v]]]
set include_dirs {rtl}
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc(func) constraints/cle_slice.func.sdc
set sdc(shift) constraints/cle_slice.shift.sdc

# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.6
set core_margin 10.0

# CLOCK TREE
# Each cluster of sinks is driven by an sg13g2_buf_2, which the builder would
# not choose for its own slew aim at the slow corner. The leaves then hold
# about five registers each, with clock slews near 70 ps at the typical
# corner (150 ps allowed), and the ungated leaves take half the internal
# power of sg13g2_buf_4. The x16 cells are left out, since the short trunk
# of this block does not need them.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set cts_leaf_buffer sg13g2_buf_2

# ROUTING
set signal_layers Metal1-Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# SCAN
set scan_chain_limit 800
set scan_chains {}
foreach index {0 1 2 3} {
    lappend scan_chains [dict create clock clk_core in "scan_in\[$index\]" out "scan_out\[$index\]"]
}
set scan_sync_pattern {*stage\[*\]*}
