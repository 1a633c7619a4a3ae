# Flat timing of a level and its hardened blocks from routed netlists and extracted parasitics.
source flow/config.tcl

# Netlists and parasitics of the levels, from final_views.tcl unless named.
set views build/checks/views
if {[info exists ::env(CHECK_VIEWS)]} {
    set views $::env(CHECK_VIEWS)
}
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

# INPUTS
foreach name [concat $blocks [list $level]] {
    foreach file [concat $views/$name/$name.v [lmap corner $scene_corners { set _ $views/$name/${name}_$corner.spef }]] {
        if {![file exists $file]} {
            fail "missing $file"
        }
    }
}

# LIBRARIES
# A hardened block enters by its own netlist, so its abstract Liberty is not
# read, and its SRAMs, from its own settings, join those of the level.
set all_macros $macros
foreach name $blocks {
    set settings [interp create]
    $settings eval [list source flow/$name/settings.tcl]
    lappend all_macros {*}[$settings eval {set macros}]
    interp delete $settings
}
set all_macros [lsort -unique $all_macros]
read_lef $tech_lef
read_lef $cell_lef
foreach macro $all_macros {
    read_lef $sram_dir/lef/$macro.lef
}
foreach corner $scene_corners {
    set libraries($corner) [list $cell_lib($corner)]
    foreach macro $all_macros {
        lappend libraries($corner) $sram_dir/lib/${macro}_$macro_corner($corner).lib
    }
    foreach library $libraries($corner) {
        read_liberty $library
    }
}

# NETLISTS
foreach name $blocks {
    read_verilog $views/$name/$name.v
}
read_verilog $views/$level/$level.v
link_design -hier $top

# MODES AND SCENES
# Each mode reads its own constraints with propagated clocks; the derates and
# uncertainty are those of the constraints. Every block copy gets its own
# parasitics under its instance path, which needs the hierarchy kept. The
# slow scenes take the maximum-RC files and the fast ones the minimum-RC
# files, read unnamed for each scene once the scenes exist, so that the
# level's file and the copies' files add up.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $sdc($mode)
}
foreach mode $modes {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}
set copies 0
foreach mode $modes {
    foreach corner $scene_corners {
        set scene ${mode}_$corner
        read_spef -corner $scene $views/$level/${level}_$corner.spef
        set copies 0
        foreach name $blocks {
            foreach instance [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ ${name}*"] { get_full_name $cell }]] {
                read_spef -corner $scene -path $instance $views/$name/${name}_$corner.spef
                incr copies
            }
        }
    }
}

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
# Seven legs from the slice request register (edge 0) to the slice return
# register (edge 7). A register group of one lane is picked by bit index,
# since the names carry the index and a suffix of the synthesis.
proc lane_cells {prefix name lane width} {
    set cells {}
    foreach cell [get_cells ${prefix}${name}*] {
        set full [get_full_name $cell]
        if {![regexp "^[string map {. \\.} $prefix$name]\\\[(\\d+)\\\]" $full -> index]} {
            continue
        }
        if {$index >= $lane * $width && $index < ($lane + 1) * $width} {
            lappend cells $cell
        }
    }
    return $cells
}

proc request_cells {slice} {
    get_cells u_slice$slice/u_ctrl.bank_req_*
}

proc return_cells {slice} {
    get_cells u_slice$slice/u_ctrl.rsp_*
}

proc xbar_in_cells {slice} {
    concat [lane_cells u_xbar. in_valid $slice 1] [lane_cells u_xbar. in_write $slice 1] \
        [lane_cells u_xbar. in_bank $slice 3] [lane_cells u_xbar. in_addr $slice 9] \
        [lane_cells u_xbar. in_wdata $slice 32]
}

proc select_cells {slice} {
    concat [lane_cells u_xbar. select_valid $slice 1] [lane_cells u_xbar. select_data $slice 32]
}

proc repeater_cells {slice} {
    concat [lane_cells u_xbar. srsp_valid $slice 1] [lane_cells u_xbar. srsp_rdata $slice 32]
}

proc bank_request_cells {bank} {
    get_cells u_bank$bank.request_*
}

proc sram_cells {bank} {
    get_cells u_bank$bank.u_sram
}

proc capture_cells {bank} {
    get_cells u_bank$bank.capture_*
}

proc leg_slack {scene delay from to} {
    if {![llength $from] || ![llength $to]} {
        return ""
    }
    set paths [find_timing_paths -from $from -to $to -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set legs {
    {0-1 request_cells slice xbar_in_cells slice}
    {1-2 xbar_in_cells slice bank_request_cells bank}
    {2-3 bank_request_cells bank sram_cells bank}
    {3-4 sram_cells bank capture_cells bank}
    {4-5 capture_cells bank select_cells slice}
    {5-6 select_cells slice repeater_cells slice}
    {6-7 repeater_cells slice return_cells slice}
}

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
