source flow/config.tcl
set ::clock_tree_built 1
open_stage eco
source_hook finish

# FILL
# Filler cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $filler_cells
global_connect
check_placement

save_stage final
file copy -force $build_dir/final/$level.def $build_dir/final/final.def

# Sign-off extracts afresh; this is the flow's own last look.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage final
