source flow/config.tcl
set ::clock_tree_built 1
set out_dir $build_dir/abstract
set view $::env(FLOW_VIEW)

# One corner a session: with several loaded, each view would take the slow
# corner's clock-to-output and hide hold misses at the top.
read_views
read_db $build_dir/final/$level.odb
read_sdc $out_dir/abstract.sdc
source $rc_script
extract_parasitics -for_timing -ext_model_file $rcx_rules

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
} else {
    write_timing_model -corner $view -library_name ${level}_$corner_name($view) $out_dir/${level}_$corner_name($view).lib
}
