# Routed netlist and extracted parasitics of one level, from its final database.
source flow/config.tcl

read_views
read_db $build_dir/final/$level.odb

set out_dir build/checks/views/$level
file mkdir $out_dir

# NETLIST
# Filler cells carry no logic and stay out.
write_verilog -remove_cells $filler_cells $out_dir/$level.v

# PARASITICS
# The flow has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$level.spef
puts "final_views: wrote $out_dir/$level.v and $level.spef"
puts "final_views: PASS"
