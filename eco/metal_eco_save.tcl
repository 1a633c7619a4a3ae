# The spliced DEF of the ECO as the stage's database, with its wiring checked
source flow/config.tcl
set ::clock_tree_built 1
set out_dir $build_dir/eco
set spliced [expr {[info exists ::env(ECO_SPLICED)] ? $::env(ECO_SPLICED) : "$out_dir/spliced.def"}]
read_views
read_def $spliced
read_constraints

# CHECKS
# The router counts rule violations on the whole layout without routing,
# and the wiring check finds opens, dead ends and loops. The base has two
# Metal1 loops of its own on nets that the change leaves alone.
detailed_route -check_only -output_drc $out_dir/check_drc.rpt
set violations [detailed_route_num_drvs]
set faults [check_wiring -verbose]
set base_faults [string trim [read [open $out_dir/base_wiring_faults.txt]]]
puts "eco: $violations rule violations, $faults wiring faults on the spliced layout, $base_faults on the base"
if {$violations || $faults > $base_faults} {
    error "eco: the spliced layout is not clean"
}
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
