source flow/config.tcl
open_stage floorplan

set place_density 0.70
source_hook place

# SYNTHESIS BUFFERS
# Buffers chosen before the cells had places only lengthen wires; repair
# buffers again once the cells are placed. No clock tree exists yet.
set synthesis_buffers [lmap cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] { get_full_name $cell }]
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places that the
# chains are stitched by.
global_placement -density $place_density
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
source flow/spares.tcl
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# Inputs under case analysis get no buffer from buffer_ports and keep all
# their loads unless repaired with -case_ports, which builds the scan_en tree.
buffer_ports -buffer_cell $port_buffer
repair_design -case_ports
foreach name {scan_en test_mode} {
    set net [get_nets -of_objects [get_ports $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
        insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
}

detailed_placement
check_placement
estimate_parasitics -placement
report_stage place
save_stage place
