source flow/config.tcl
set stage $::env(FLOW_STAGE)

read_db $build_dir/$stage/$level.odb
write_verilog $build_dir/$stage/$level.v

# EQUIVALENCE COPY
# The RTL ties the scan outputs to 0 while the stitched chains drive them,
# so the copy for the equivalence check loses these ports (whole buses by
# name) and keeps their nets as wires.
if {[info exists ::env(FLOW_NETLIST_COPY)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        regsub {\[[0-9]+\]$} [$bterm getName] {} bus
        if {$bus in $::env(FLOW_REMOVED_PORTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $::env(FLOW_NETLIST_COPY)
}
