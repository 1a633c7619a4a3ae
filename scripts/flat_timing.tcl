# Flat timing of a level and its hardened blocks from routed netlists and extracted parasitics.
source flow/config.tcl

set report_dir build/checks/flat_timing
file mkdir $report_dir
set report $report_dir/$level.rpt
set modes {func shift}
set scene_corners {slow fast}

proc fail {message} {
    puts "flat_timing: $message"
    puts "flat_timing: FAIL"
    exit 1
}

proc note {text} {
    global report_file
    puts $report_file $text
    puts $text
}

source scripts/flat_design.tcl

set report_file [open $report w]
note "Flat timing of $level with [llength $blocks] hardened block type(s), $copies copies"
note ""

# SLACK BY MODE AND CORNER
proc scene_slack {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        return [list "" $total ""]
    }
    set path [lindex $worst 0]
    list [get_property $path slack] $total [get_full_name [get_property $path endpoint]]
}

set failed 0
note [format "%-12s %10s %10s %10s %10s  %s" scene WNS TNS WHS THS "worst setup endpoint"]
foreach mode $modes {
    foreach corner $scene_corners {
        set scene ${mode}_$corner
        lassign [scene_slack $scene max] setup setup_total endpoint
        lassign [scene_slack $scene min] hold hold_total
        if {$setup eq "" || $hold eq ""} {
            fail "no constrained path in $scene"
        }
        note [format "%-12s %10.3f %10.3f %10.3f %10.3f  %s" $scene $setup $setup_total $hold $hold_total $endpoint]
        if {$setup < 0 || $hold < 0} {
            set failed 1
        }
    }
}
note ""

# LOAD PATH
source scripts/load_path.tcl

set bank_count [llength [get_cells -quiet u_bank*.u_sram]]
if {$bank_count == 0 || $copies == 0} {
    note "Load path: not at this level (no banks or no slice copies)."
} else {
    if {$bank_count != 8 || $copies != 4} {
        fail "expected 8 banks and 4 slices, found $bank_count and $copies"
    }
    foreach corner $scene_corners {
        set scene func_$corner
        note "Load path, $scene: worst setup / hold slack (ns) per leg"
        set header [format "%-4s %-5s" bank slice]
        foreach leg $legs {
            append header [format " %15s" [lindex $leg 0]]
        }
        note $header
        for {set bank 0} {$bank < 8} {incr bank} {
            for {set slice 0} {$slice < 4} {incr slice} {
                set line [format "%-4d %-5d" $bank $slice]
                foreach leg $legs {
                    lassign $leg name from_proc from_key to_proc to_key
                    set from [$from_proc [set $from_key]]
                    set to [$to_proc [set $to_key]]
                    set key $scene,$name,[set $from_key],[set $to_key]
                    if {![info exists leg_cache($key)]} {
                        set setup [leg_slack $scene max $from $to]
                        set hold [leg_slack $scene min $from $to]
                        if {$setup eq "" || $hold eq ""} {
                            fail "no $name path from bank $bank to slice $slice in $scene"
                        }
                        set leg_cache($key) [list $setup $hold]
                    }
                    lassign $leg_cache($key) setup hold
                    append line [format " %7.3f/%-7.3f" $setup $hold]
                    if {![info exists bank_worst($corner,$bank)] || $setup < $bank_worst($corner,$bank)} {
                        set bank_worst($corner,$bank) $setup
                        set bank_worst_leg($corner,$bank) [list $name $from $to]
                    }
                    if {![info exists bank_hold($corner,$bank)] || $hold < $bank_hold($corner,$bank)} {
                        set bank_hold($corner,$bank) $hold
                        set bank_hold_leg($corner,$bank) [list $name $from $to]
                    }
                }
                note $line
            }
        }
        note ""
    }

    # The farthest bank is the one whose load path has the least setup slack
    # at the slow corner, over all four slices and every leg.
    set farthest 0
    for {set bank 1} {$bank < 8} {incr bank} {
        if {$bank_worst(slow,$bank) < $bank_worst(slow,$farthest)} {
            set farthest $bank
        }
    }
    foreach corner $scene_corners {
        note [format "farthest bank %d, %s: setup %.3f ns (leg %s), hold %.3f ns (leg %s)" $farthest $corner \
            $bank_worst($corner,$farthest) [lindex $bank_worst_leg($corner,$farthest) 0] \
            $bank_hold($corner,$farthest) [lindex $bank_hold_leg($corner,$farthest) 0]]
    }
    set farthest_paths [list [list func_slow max {*}[lrange $bank_worst_leg(slow,$farthest) 1 2]] \
        [list func_fast min {*}[lrange $bank_hold_leg(fast,$farthest) 1 2]]]
}
note ""

# WORST PATHS
close $report_file
if {[info exists farthest_paths]} {
    foreach entry $farthest_paths {
        lassign $entry scene delay from to
        report_checks -scenes $scene -path_delay $delay -from $from -to $to -digits 3 >> $report
    }
}
foreach mode $modes {
    foreach corner $scene_corners {
        foreach delay {max min} {
            report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 3 -digits 3 >> $report
        }
    }
}
puts "flat_timing: report in $report"

if {$failed} {
    puts "flat_timing: negative slack"
    puts "flat_timing: FAIL"
    exit 1
}
puts "flat_timing: PASS"
