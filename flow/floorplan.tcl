source flow/config.tcl

# NETLIST
read_views
read_verilog $build_dir/synth/synth.v
link_design $top
read_constraints

# OUTLINE, MACROS AND PINS
# The level's hook makes the die and rows, calls make_routing_tracks and
# places macros and pins.
source_hook floorplan

# SCAN FLOPS
# The swap comes before the grid, which scan replacement does not survive.
source flow/scan_swap.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source_hook pdn

# TIES
# One tie cell per pin keeps constant nets short and out of the placer's way.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$pin
}

report_stage floorplan
save_stage floorplan
