# Timing of a routed top at one corner and mode, on its extraction: worst
# slack, limit violations, and the worst path through each net that the ECO
# changed. With ECO_STRICT set, a miss stops the run.
source flow/config.tcl
set ::clock_tree_built 1
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)
set check [expr {$corner eq "slow" ? "max" : "min"}]

# The port budgets take their reference clock pin from the arrivals when
# the constraints are read, so the wires are read first.
read_views
read_db $::env(ECO_DB)
read_spef -corner $corner $::env(FLOW_SPEF)
read_sdc $sdc($mode)
source $rc_script

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set summary [format "%s %s setup %.4f hold %.4f limits %d" $mode $corner $setup $hold $limits]
puts "eco_timing: $summary"

# CHANGED PATHS
set out [open $::env(ECO_TIMING_OUT) w]
puts $out $summary
foreach name [split [string trim [read [open build/cle_top_eco/eco/changed_nets.txt]]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out [format "%-28s %s" $name absent]
        continue
    }
    set path [lindex [find_timing_paths -through $net -path_delay $check] 0]
    if {$path eq ""} {
        puts $out [format "%-28s %s" $name untimed]
        continue
    }
    puts $out [format "%-28s %8.3f %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# A floor above zero is for the stage's own bad-input test.
set floor [expr {[info exists ::env(ECO_FLOOR)] ? $::env(ECO_FLOOR) : 0.0}]
if {[info exists ::env(ECO_STRICT)] && ($setup < $floor || $hold < $floor || $limits > 0)} {
    error "eco_timing: $summary misses"
}
