# Utilization, clock insertion delay and skew of one level at one corner, from its final database.
source flow/config.tcl

if {[llength $corners] != 1} {
    puts "clock_report: one corner a run, got '$corners'"
    puts "clock_report: FAIL"
    exit 1
}
set corner $corners
set views build/checks/views
if {[info exists ::env(CHECK_VIEWS)]} {
    set views $::env(CHECK_VIEWS)
}
set spef $views/$level/${level}_$corner.spef
set db_file $build_dir/final/$level.odb
foreach file [list $spef $db_file] {
    if {![file exists $file]} {
        puts "clock_report: missing $file"
        puts "clock_report: FAIL"
        exit 1
    }
}

set report_dir build/checks/clocks
file mkdir $report_dir
set report [open $report_dir/${level}_$corner.rpt w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

# UTILIZATION
# Standard cells and macros (SRAMs and hardened blocks) over the core area;
# filler cells are not counted.
read_views
read_db $db_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $filler_cells [$master getName]] >= 0} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
note "$level at the $corner corner ($corner_name($corner))"
note [format "utilization %.1f%%: standard cells %.0f um2, macros %.0f um2, core %.0f um2" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# CLOCKS
# Arrivals at the clock pins of the level's own registers, from the clock
# port through the built tree with extracted wires. Derates are set to 1, so
# that the figures are those of the corner itself.
set ::clock_tree_built 1
read_sdc $sdc(func)
read_spef $spef
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay

note [format "%-10s %-9s %7s %9s %9s %9s %9s" clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
set unmeasured {}
set macro_pins {}
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set arrivals(registers) {}
    set arrivals(macros) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        # A macro with two clocks lists the pins of both.
        if {[lsearch -exact [lmap other [get_property $pin clocks] { get_full_name $other }] $clock] < 0} {
            continue
        }
        set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        set kind [expr {[$master isBlock] ? "macros" : "registers"}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        lappend arrivals($kind) $arrival
        if {$kind eq "macros"} {
            lappend macro_pins [list [get_full_name $pin] $clock $arrival]
        }
    }
    if {![llength $arrivals(registers)]} {
        lappend unmeasured $clock
    }
    foreach kind {registers macros} {
        set values $arrivals($kind)
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        note [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# MACRO CLOCK PINS
# Insertion delay from the clock port to each SRAM's and hardened block's
# clock pin; a block's own tree comes on top of its pin's figure.
if {[llength $macro_pins]} {
    note [format "%-40s %-10s %9s" "macro clock pin" clock "arrival ns"]
    foreach row [lsort -dictionary -index 0 $macro_pins] {
        note [format "%-40s %-10s %9.3f" {*}$row]
    }
}
close $report

if {[llength $unmeasured]} {
    puts "clock_report: not measured: [lrange $unmeasured 0 9]"
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
