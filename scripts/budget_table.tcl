# Port budgets of a level as a table, by running its constraints against
# stand-in commands that record the port delays, drivers and loads. Any other
# command, or a budget without its clock, stops the run.
lassign $argv level
if {$level eq ""} {
    puts stderr "usage: tclsh scripts/budget_table.tcl LEVEL"
    exit 2
}
set modes {func shift}
set rows {}

# STAND-IN COMMANDS
proc get_ports {args} { return [list ports [lindex $args end]] }
proc get_clocks {args} { return [list clocks [lindex $args end]] }
proc all_clocks {} { return {clocks *} }
proc all_inputs {args} {
    if {$args eq "-no_clocks"} {
        return {ports {all inputs but clocks}}
    }
    if {[llength $args]} {
        error "all_inputs $args"
    }
    return {ports {all inputs}}
}
proc all_outputs {} { return {ports {all outputs}} }
proc current_design {} { return {design *} }
proc get_cells {args} { return [list cells [lindex $args end]] }
proc get_pins {args} { return [list pins [lindex $args end]] }
proc at_mean_arrival {clock} { return [list -clock $clock -mean] }
proc create_clock {args} {}
proc set_clock_uncertainty {args} {}
proc set_propagated_clock {args} {}
proc set_timing_derate {args} {}
proc set_case_analysis {args} {}
proc set_false_path {args} {}
proc set_max_delay {args} {}

# Transition and load limits are not port budgets.
proc set_max_transition {args} {}
proc set_max_capacitance {args} {}

proc port_names {objects} {
    lassign $objects kind names
    if {$kind ne "ports"} {
        error "not a port list: $objects"
    }
    join $names " "
}

proc record {kind args} {
    set clock ""
    set side ""
    set value ""
    set reference pin
    set objects ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -mean { set reference "mean clock arrival at the registers" }
            -max - -min { set side [string range $word 1 end] }
            -lib_cell { set value [lindex $args [incr index]] }
            -pin { incr index }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } else {
                    set objects $word
                }
            }
        }
    }
    if {$value eq "" || $objects eq ""} {
        error "$kind without a value or ports: $args"
    }
    if {$kind in {input output} && ($clock eq "" || $side eq "")} {
        error "$kind delay without its clock or side: $args"
    }
    lappend ::rows [list $::mode $kind [port_names $objects] $clock $side $value $reference]
}

proc set_input_delay {args} { record input {*}$args }
proc set_output_delay {args} { record output {*}$args }
proc set_driving_cell {args} { record driver {*}$args }
proc set_load {args} { record load {*}$args }

# Only the sign-off's helper may be sourced; its procedure is stood in above.
rename source tcl_source
proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "unexpected source of $file"
    }
}

# CONSTRAINTS
# A derived level names the constraints of the level it derives from.
set settings [interp create]
if {[catch {$settings eval [list source flow/$level/settings.tcl]} message]} {
    puts stderr "budget_table: settings of $level not read: $message"
    exit 1
}
array set sdc [$settings eval {array get sdc}]
interp delete $settings
set ::clock_tree_built 1
foreach mode $modes {
    if {![info exists sdc($mode)]} {
        puts stderr "budget_table: flow/$level/settings.tcl names no constraints for mode $mode"
        exit 1
    }
    set file $sdc($mode)
    if {![file exists $file]} {
        puts stderr "budget_table: missing $file"
        exit 1
    }
    if {[catch {tcl_source $file} message]} {
        puts stderr "budget_table: $file: $message"
        exit 1
    }
}
if {![llength $rows]} {
    puts stderr "budget_table: no port budget in the constraints of $level"
    exit 1
}

# TABLE
puts "mode,kind,ports,clock,side,value,counted_from"
foreach row $rows {
    puts [join [lmap field $row { expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field} }] ,]
}
