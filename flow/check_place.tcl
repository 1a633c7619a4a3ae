source flow/config.tcl
set check_dir $build_dir/check
file mkdir $check_dir

read_views
read_db $build_dir/place/$level.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Any warning or error while the SDC is read fails the check, since a
# pattern that matches no object only draws a warning.
log_begin $check_dir/sdc.log
read_sdc $sdc(func)
log_end
set sdc_messages {}
set log [open $check_dir/sdc.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend sdc_messages $line
    }
}
close $log

if {[llength $sdc_messages]} {
    lappend failures "[llength $sdc_messages] messages while reading $sdc(func)"
    foreach line $sdc_messages {
        puts "check: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $check_dir/unconstrained.rpt
set report [open $check_dir/unconstrained.rpt]
set endpoints [lsearch -all -inline -not [split [read $report] "\n"] {}]
close $report
if {[llength $endpoints]} {
    lappend failures "unconstrained endpoints, see $check_dir/unconstrained.rpt"
    puts "check: [join [lrange $endpoints 0 5] "\ncheck: "]"
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $check_dir/placement.rpt} message]} {
    lappend failures "illegal placement: $message"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, in
# an orientation that keeps its pins on their layers' directions, and clear
# of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set index 0
foreach inst $macros {
    incr index
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    foreach other [lrange $macros $index end] {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLIES
# Every supply pin must sit on a supply net of its own type, each supply net
# must have a port, and the shapes of each must form one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![llength [$net getBTerms]]} {
        lappend failures "supply net $name has no port"
    }
    if {[catch {check_power_grid -net $name -error_file $check_dir/grid_$name.rpt} message]} {
        lappend failures "supply net $name is not one grid: $message"
    }
}

# RESULT
puts "check: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
    foreach failure $failures {
        puts "check failed: $failure"
    }
    exit 1
}
puts "check: placed $level passes"
