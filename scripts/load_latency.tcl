# Slack of the load return path, from each bank's SRAM read data through the crossbar to each slice, in flat timing.
source flow/config.tcl

set report_dir build/checks/load
file mkdir $report_dir
set report $report_dir/$level.rpt
if {[info exists ::env(CHECK_VIEWS)]} {
    set report $report_dir/${level}_override.rpt
}
set modes {func}
set scene_corners {slow fast}

proc fail {message} {
    puts "load_latency: $message"
    puts "load_latency: FAIL"
    exit 1
}

proc note {text} {
    global report_file
    puts $report_file $text
    puts $text
}

source scripts/flat_design.tcl
source scripts/load_path.tcl

# RETURN LEGS
# The read data leaves the SRAM on the clock edge of cycle 3 of the load and
# reaches the slice's return register on that of cycle 7, the bench's load
# latency. The request half (legs 0-1 to 2-3) is in the flat timing report.
set return_legs [lrange $legs 3 end]
set bank_count [llength [get_cells -quiet u_bank*.u_sram]]
if {$bank_count == 0 || $copies == 0} {
    fail "no bank SRAMs or no slice copies in $level"
}
if {[llength $return_legs] != 4 || [lindex $return_legs 0 0] ne "3-4" || [lindex $return_legs end 0] ne "6-7"} {
    fail "the load path's legs are not those from the SRAM (edge 3) to the return register (edge 7)"
}

# A leg ends at the data pins of its registers, so that a path along the
# scan chain between two of its register groups does not stand in for it.
# The names also match the tie cells of the registers' resets, which have
# no data pin.
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
    }
    if {![llength $pins]} {
        fail "no data pin among [llength $cells] cells from [get_full_name [lindex $cells 0]]"
    }
    return $pins
}

set report_file [open $report w]
note "Load return path of $level: $bank_count banks, $copies slices, views from $views"
note "Worst slack (ns) over legs [join [lmap leg $return_legs { lindex $leg 0 }] {, }] of each bank-slice pair, with the leg that gave it"
note ""

set failures {}
foreach corner $scene_corners {
    set scene func_$corner
    for {set bank 0} {$bank < $bank_count} {incr bank} {
        for {set slice 0} {$slice < $copies} {incr slice} {
            foreach delay {max min} {
                set worst($corner,$delay,$bank,$slice) ""
            }
            foreach leg $return_legs {
                lassign $leg name from_proc from_key to_proc to_key
                set from [$from_proc [set $from_key]]
                set to [data_pins [$to_proc [set $to_key]]]
                foreach delay {max min} {
                    set key $scene,$delay,$name,[set $from_key],[set $to_key]
                    if {![info exists leg_cache($key)]} {
                        set leg_cache($key) [leg_slack $scene $delay $from $to]
                    }
                    set slack $leg_cache($key)
                    if {$slack eq ""} {
                        fail "no $delay path on leg $name from bank $bank to slice $slice in $scene"
                    }
                    if {$worst($corner,$delay,$bank,$slice) eq "" || $slack < [lindex $worst($corner,$delay,$bank,$slice) 0]} {
                        set worst($corner,$delay,$bank,$slice) [list $slack $name $from $to]
                    }
                    if {$name eq "4-5"} {
                        set crossbar($corner,$delay,$bank,$slice) $slack
                        set crossbar_ends($bank,$slice) [list $from $to]
                    }
                }
            }
            foreach delay {max min} {
                set slack [lindex $worst($corner,$delay,$bank,$slice) 0]
                if {$slack < 0} {
                    lappend failures [format "bank %d slice %d %s %s slack %.3f ns on leg %s" $bank $slice $scene \
                        [expr {$delay eq "max" ? "setup" : "hold"}] $slack [lindex $worst($corner,$delay,$bank,$slice) 1]]
                }
            }
        }
    }
}

# PAIRS
# The crossbar leg (4-5) is the one leg that depends on both the bank and
# the slice, so it is listed on its own too.
note [format "%-4s %-5s  %-15s %-15s %-15s %-15s  %s" bank slice "setup slow" "hold slow" "setup fast" "hold fast" "leg 4-5 setup slow / hold fast"]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    for {set slice 0} {$slice < $copies} {incr slice} {
        set line [format "%-4d %-5d" $bank $slice]
        foreach corner $scene_corners {
            foreach delay {max min} {
                lassign $worst($corner,$delay,$bank,$slice) slack name
                append line [format "  %7.3f (%s)  " $slack $name]
            }
        }
        append line [format "  %7.3f / %.3f" $crossbar(slow,max,$bank,$slice) $crossbar(fast,min,$bank,$slice)]
        note $line
    }
}
note ""

# BANKS
# The farthest bank is the one with the least setup slack at the slow corner
# over its four slices.
note "Worst slack by bank over its slices (ns)"
note [format "%-4s %10s %10s %10s %10s" bank "setup slow" "hold slow" "setup fast" "hold fast"]
set farthest ""
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set line [format "%-4d" $bank]
    foreach corner $scene_corners {
        foreach delay {max min} {
            set low ""
            for {set slice 0} {$slice < $copies} {incr slice} {
                set entry $worst($corner,$delay,$bank,$slice)
                if {$low eq "" || [lindex $entry 0] < [lindex $low 0]} {
                    set low [concat $entry $slice]
                }
            }
            set bank_worst($corner,$delay,$bank) $low
            append line [format " %10.3f" [lindex $low 0]]
        }
    }
    note $line
    if {$farthest eq "" || [lindex $bank_worst(slow,max,$bank) 0] < [lindex $bank_worst(slow,max,$farthest) 0]} {
        set farthest $bank
    }
}
note ""
foreach corner $scene_corners {
    foreach delay {max min} {
        lassign $bank_worst($corner,$delay,$farthest) slack name from to slice
        note [format "farthest bank %d, func_%s %s: %.3f ns to slice %d on leg %s" $farthest $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $slack $slice $name]
    }
}
note ""

note "Failures"
if {![llength $failures]} {
    note "  none"
}
foreach entry $failures {
    note "  FAIL $entry"
}
note ""

# FARTHEST BANK
# Its worst setup path to each slice at the slow corner and worst hold path
# at the fast corner, each leg once, and its crossbar leg to each slice at
# the slow corner, in full.
close $report_file
set listed {}
for {set slice 0} {$slice < $copies} {incr slice} {
    set entries {}
    foreach {corner delay} {slow max fast min} {
        lassign $worst($corner,$delay,$farthest,$slice) slack name from to
        lappend entries [list $corner $delay $name $from $to]
    }
    lappend entries [list slow max 4-5 {*}$crossbar_ends($farthest,$slice)]
    foreach entry $entries {
        lassign $entry corner delay name from to
        if {[lsearch -exact $listed [list $corner $delay $from $to]] >= 0} {
            continue
        }
        lappend listed [list $corner $delay $from $to]
        set channel [open $report a]
        puts $channel "Bank $farthest to slice $slice, leg $name, func_$corner [expr {$delay eq "max" ? "setup" : "hold"}]"
        close $channel
        report_checks -scenes func_$corner -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 3 >> $report
    }
}
puts "load_latency: report in $report"

if {[llength $failures]} {
    puts "load_latency: [llength $failures] bank-slice pair(s) with negative slack"
    puts "load_latency: FAIL"
    exit 1
}
puts "load_latency: PASS"
