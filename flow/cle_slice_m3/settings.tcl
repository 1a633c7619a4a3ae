# The three-MAC derivative of the slice, with the floorplan, tree and route
# hooks of cle_slice.
source flow/cle_slice/settings.tcl
set hook_level cle_slice

# DESIGN
set source_dir rtl
set rtl_files [concat [lsort [glob $source_dir/common/*.v]] [lsort [glob $source_dir/slice/*.v]]]
set include_dirs [list $source_dir]
set rtl_defines {CLE_MACS_PER_SLICE=3}

# SCAN
# The top's 18 core chains carry about 15,200 flops at three MACs, so every
# chain through a slice may hold up to 900.
set scan_chain_limit 900
