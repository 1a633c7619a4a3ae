# Routed netlist of one level, from its final database.
source flow/config.tcl

read_views
read_db $build_dir/final/$level.odb

set out_dir build/checks/views/$level
file mkdir $out_dir

# NETLIST
# Filler cells carry no logic and stay out.
write_verilog -remove_cells $filler_cells $out_dir/$level.v
puts "final_views: wrote $out_dir/$level.v"
puts "final_views: PASS"
