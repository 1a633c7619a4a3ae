# DESIGN
set top cle_top
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/top/*.v]]]
set include_dirs {rtl}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {cle_slice}
set sdc(func) constraints/cle_top.func.sdc
set sdc(shift) constraints/cle_top.shift.sdc

# FLOORPLAN
set top_aspect 1.4
set core_margin 10.0
set slice_gap 30.0
# Share of the upright tracks beside a slice that its short-edge wires may
# take. The 29.76 um gap between slices routed 111 of them on 137 tracks
# (81%) and overflowed with 155.
set side_fill 0.6
set slice_bank_gap 20.0
set keepout_size 300.0
set macro_halo 10.0
set ring_band 45.0

# SLICE BUDGETS
# The slice was signed off with 5.1 ns (60% of the period) on the top's side
# of each boundary path. The repairs aim 0.2 ns lower, which covers the
# spread of the launching registers' clocks about the slice's mean.
set block_budget 5.1
set block_budget_margin 0.2

# CLOCK TREE
# Buffers alone, so that the paths from a clock port to its registers keep
# alike over the corners. Each cluster of sinks is driven by an
# sg13g2_buf_2, as in the slice. The leaves are then more and smaller than
# the builder's own sg13g2_buf_4 and buf_8 leaves, and the x16 buffers of the
# trunk are not needed.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_2
set early_clock_pins {u_bank*.u_sram A_CLK u_fifo.*.u_sram A_CLK u_fifo.*.u_sram B_CLK}

# ROUTING
set signal_layers Metal1-TopMetal1
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# SCAN
# Chain 4s + k runs through chain k of slice s. Chains 16 and 17 hold top
# logic alone, 18 the symbol read side and 19 the ring node.
set scan_chain_limit 800
set scan_chains {}
for {set index 0} {$index < 16} {incr index} {
    lappend scan_chains [dict create clock clk_core in "scan_in\[$index\]" out "scan_out\[$index\]" \
        block [list u_slice[expr {$index / 4}] [expr {$index % 4}]]]
}
foreach index {16 17} {
    lappend scan_chains [dict create clock clk_core in "scan_in\[$index\]" out "scan_out\[$index\]"]
}
lappend scan_chains [dict create clock clk_sym in "scan_in\[18\]" out "scan_out\[18\]"]
lappend scan_chains [dict create clock clk_ring in "scan_in\[19\]" out "scan_out\[19\]"]
set scan_sync_pattern {*stage\[*\]*}
