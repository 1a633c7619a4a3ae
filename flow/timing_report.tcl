# The flow's last timing of a level: one corner and one mode a session, on
# the ECO stage's database and the extraction of its routed wires, as the
# sign-off times them.
source flow/config.tcl
set ::clock_tree_built 1
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)

# The port budgets take their reference clock pin from the arrivals when
# the constraints are read, so the wires are read first.
read_views
read_db $build_dir/eco/$level.odb
read_spef -corner $corner $::env(FLOW_SPEF)
read_sdc $sdc($mode)
source $rc_script

set setup [worst_slack -max]
set hold [worst_slack -min]
set out [open $build_dir/eco/timing_${mode}_$corner.txt w]
puts $out [format "%s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
close $out
puts [format "timing: %s %s setup %.4f ns, hold %.4f ns" $mode $corner $setup $hold]
report_checks -path_delay min -digits 3 -format end -group_path_count 5
report_checks -path_delay max -digits 3 -format end -group_path_count 5
