# The three-MAC derivative of the top around cle_slice_m3, with the hooks of
# cle_top.
source flow/cle_top/settings.tcl
set hook_level cle_top

# DESIGN
set source_dir rtl
set rtl_files [concat [lsort [glob $source_dir/common/*.v]] [lsort [glob $source_dir/top/*.v]]]
set include_dirs [list $source_dir]
set rtl_defines {CLE_MACS_PER_SLICE=3}
set block_level(cle_slice) cle_slice_m3

# SCAN
set scan_chain_limit 900
