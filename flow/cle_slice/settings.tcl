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
