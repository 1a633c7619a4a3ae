# Top-side share of the slice port budgets and the slice's port conditions at every slice copy, from routed netlists and per-corner parasitics.
source flow/config.tcl

set views build/checks/views
if {[info exists ::env(CHECK_VIEWS)]} {
    set views $::env(CHECK_VIEWS)
}
set report_dir build/checks/budget
file mkdir $report_dir
set report $report_dir/$level.rpt
if {[info exists ::env(CHECK_BUDGET_NS)] || [info exists ::env(CHECK_CONDITIONS)]} {
    set report $report_dir/${level}_override.rpt
}
set modes {func shift}
set scene_corners {slow fast}
set block cle_slice

proc fail {message} {
    puts "budget_check: $message"
    puts "budget_check: FAIL"
    exit 1
}

proc note {text} {
    global report_file
    puts $report_file $text
    puts $text
}

# BUDGETS
# As in the slice constraints: every group may take 5.1 ns late and must
# take at least 0.0 ns early, in both modes, except the scan ports, which get
# 10.0 ns late in shift. CHECK_BUDGET_NS replaces every late budget.
set groups {
    {bank_request  {bank_req_*}}
    {bank_return   {bank_rsp_*}}
    {permute       {perm_in_* perm_out_*}}
    {reduction     {red_in_* red_out_*}}
    {issue         {issue_*}}
    {config_ring   {cfg_in_* cfg_out_*}}
    {scan          {scan_in* scan_out*}}
    {reset         {rst_core_n}}
}
set ungrouped {clk_core scan_en test_mode}
foreach mode $modes {
    foreach entry $groups {
        set group [lindex $entry 0]
        set late_budget($mode,$group) 5.1
        set early_budget($mode,$group) 0.0
    }
}
set late_budget(shift,scan) 10.0

# In shift mode test_mode takes each slice's reset from the rst_core_n port
# around the synchronizer. The tester holds it still while it shifts, and the
# top bounds it by a path delay from the port, not by the clock, so it has no
# clocked budget there and is listed as static if no clocked path reaches it.
set static(shift,reset) "driven from the rst_core_n port in shift, held still by the tester"
if {[info exists ::env(CHECK_BUDGET_NS)]} {
    if {![string is double -strict $::env(CHECK_BUDGET_NS)]} {
        fail "CHECK_BUDGET_NS is no number: $::env(CHECK_BUDGET_NS)"
    }
    puts "budget_check: every late budget overridden to $::env(CHECK_BUDGET_NS) ns"
    foreach key [array names late_budget] {
        set constraint_budget($key) $late_budget($key)
        set late_budget($key) $::env(CHECK_BUDGET_NS)
    }
}

# INPUTS
if {[lsearch -exact $blocks $block] < 0} {
    fail "$level holds no $block"
}
foreach name [concat $blocks [list $level]] {
    if {$name ne $level} {
        set name $block_level($name)
    }
    set files [list $views/$name/$name.v]
    foreach corner $scene_corners {
        lappend files $views/$name/${name}_$corner.spef
    }
    foreach file $files {
        if {![file exists $file]} {
            fail "missing $file"
        }
    }
}

# LIBRARIES
set all_macros $macros
foreach name $blocks {
    set settings [interp create]
    $settings eval [list source flow/$block_level($name)/settings.tcl]
    lappend all_macros {*}[$settings eval {set macros}]
    if {$name eq $block} {
        array set block_sdc [$settings eval {array get sdc}]
    }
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
    read_verilog $views/$block_level($name)/$block_level($name).v
}
read_verilog $views/$level/$level.v
link_design -hier $top
set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ ${block}*"] { get_full_name $cell }]]
if {![llength $copies]} {
    fail "no copy of $block in $level"
}

# MODES AND SCENES
# Each scene reads the parasitics of its own corner, the top's and one file
# per slice copy under its instance path. A named parasitic set holds a
# single file, so the copies are read per scene instead.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $sdc($mode)
}
foreach mode $modes {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}
foreach mode $modes {
    foreach corner $scene_corners {
        read_spef -corner ${mode}_$corner $views/$level/${level}_$corner.spef
        foreach copy $copies {
            read_spef -corner ${mode}_$corner -path $copy $views/$block_level($block)/$block_level($block)_$corner.spef
        }
    }
}

set report_file [open $report w]
set built [expr {$block_level($block) ne $block ? " built as $block_level($block)" : ""}]
note "Slice port budgets of $level at [llength $copies] copies of $block$built, views from $views"
note ""
note "The top-side delay of a slice input is the late (early) data arrival at the slice pin less the mean clock arrival at the registers of that copy, both from the same scene."
note "The top-side delay of a slice output is that copy's mean clock arrival, plus one period less the setup uncertainty (early, plus the hold uncertainty alone), less the late (early) required time that the top's capturing registers set at the slice pin."
note ""

# PARASITICS
# Every scene must see the wires of the top and of each copy, scaled for its
# corner: the slow files carry 1.12 and the fast 0.88 times the nominal
# capacitance.
proc wire_cap {scene net} {
    with_output_to_variable text [list report_net -scene $scene -digits 6 $net]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> cap]} {
        fail "no wire capacitance for $net in $scene"
    }
    return $cap
}

# The net of a port inside a copy carries the port's name. Its leaf pins are
# the slice's port cells, placed beside the pin, so their times stand for
# those at the pin.
proc copy_pin_leaves {copy port direction} {
    global leaf_cache
    if {[info exists leaf_cache($copy/$port,$direction)]} {
        return $leaf_cache($copy/$port,$direction)
    }
    set net [get_nets -quiet $copy/$port]
    if {[llength $net] != 1} {
        fail "no net $copy/$port inside the copy"
    }
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend leaves $pin
        }
    }
    set leaf_cache($copy/$port,$direction) $leaves
    return $leaves
}

set probe_nets {}
foreach copy $copies {
    set buffer [lindex [copy_pin_leaves $copy rst_core_n input] 0]
    if {$buffer eq ""} {
        fail "no load of $copy/rst_core_n inside the copy"
    }
    set output [lindex [get_pins -of_objects [get_property $buffer instance] -filter "direction == output"] 0]
    lappend probe_nets [list $copy [get_full_name [get_nets -of_objects $output]]]
}
lappend probe_nets [list $level [get_full_name [get_nets -of_objects [get_pins [lindex $copies 0]/rst_core_n]]]]
note [format "%-10s %-28s %12s %12s %12s %12s %7s" level net func_slow func_fast shift_slow shift_fast ratio]
foreach entry $probe_nets {
    lassign $entry owner net
    set line [format "%-10s %-28s" $owner $net]
    foreach mode $modes {
        foreach corner $scene_corners {
            set cap($corner) [wire_cap ${mode}_$corner $net]
            append line [format " %12.6f" $cap($corner)]
        }
        if {$cap(slow) <= 0 || $cap(fast) <= 0} {
            fail "net $net has no wire capacitance in mode $mode"
        }
        set ratio [expr {$cap(slow) / $cap(fast)}]
        if {abs($ratio / (1.12 / 0.88) - 1.0) > 0.01} {
            fail "net $net: slow over fast wire capacitance is $ratio in mode $mode, not 1.12/0.88"
        }
    }
    note "$line [format %7.4f $ratio]"
}
note ""

# TIMES AT A PIN
# report_arrival and report_required print one line per launching clock edge,
# early:late for rise and fall; '---' is a time that does not exist. A path
# from a port without an input delay has no clock and is kept as unclocked.
proc pin_times {command scene pin} {
    with_output_to_variable text [list $command -scene $scene -digits 6 $pin]
    set times {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            fail "unparsed line from $command at [get_full_name $pin] in $scene: $line"
        }
        if {$clock eq ""} {
            set clock unclocked
            set edge -
        }
        foreach value [list $rise_early $rise_late $fall_early $fall_late] {
            if {$value ne "---" && ![string is double -strict $value]} {
                fail "unparsed time from $command at [get_full_name $pin] in $scene: $line"
            }
        }
        dict set times "$clock $edge" [list $rise_early $rise_late $fall_early $fall_late]
    }
    return $times
}

# MEAN CLOCK ARRIVAL
# Rising-edge registers of clk_core in each copy, without the SRAMs and the
# clock gates, midway between their early and late clock arrival.
proc copy_clock_pins {copy} {
    set pins {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        if {![string match $copy/* [get_full_name $pin]]} {
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {scene pins} {
    set total 0.0
    set count 0
    set low ""
    set high ""
    foreach pin $pins {
        set times [pin_times report_arrival $scene $pin]
        if {![dict exists $times "clk_core ^"]} {
            fail "no rising clk_core arrival at [get_full_name $pin] in $scene"
        }
        lassign [dict get $times "clk_core ^"] rise_early rise_late fall_early fall_late
        if {$rise_early ne "---" && $rise_late ne "---"} {
            set latency [expr {($rise_early + $rise_late) / 2.0}]
        } elseif {$fall_early ne "---" && $fall_late ne "---"} {
            set latency [expr {($fall_early + $fall_late) / 2.0}]
        } else {
            fail "no clock arrival at [get_full_name $pin] in $scene"
        }
        set total [expr {$total + $latency}]
        incr count
        if {$low eq "" || $latency < $low} {
            set low $latency
        }
        if {$high eq "" || $latency > $high} {
            set high $latency
        }
    }
    list [expr {$total / $count}] $count $low $high
}

note "Mean clock arrival at the registers of each copy (ns), with the earliest and latest register"
note [format "%-10s %-12s %9s %9s %9s %7s" copy scene mean earliest latest count]
foreach mode $modes {
    set_scene ${mode}_slow
    foreach copy $copies {
        set clock_pins($mode,$copy) [copy_clock_pins $copy]
        if {![llength $clock_pins($mode,$copy)]} {
            fail "no clk_core register in $copy in mode $mode"
        }
    }
}
foreach mode $modes {
    foreach corner $scene_corners {
        set scene ${mode}_$corner
        foreach copy $copies {
            lassign [mean_arrival $scene $clock_pins($mode,$copy)] mean($scene,$copy) count low high
            note [format "%-10s %-12s %9.4f %9.4f %9.4f %7d" $copy $scene $mean($scene,$copy) $low $high $count]
        }
    }
}
note ""

# PERIOD AND UNCERTAINTY
# An output's required time holds the setup or hold uncertainty of the top,
# which the slice's own timing applies on its side of the pin too, so it is
# taken back out. It is read from a path into the first copy, as the gap
# between its required time and the capturing clock arrival that the
# library margin and the reconvergence credit do not explain.
proc path_uncertainty {scene delay through} {
    set ends [find_timing_paths -through $through -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $delay path through $through in $scene"
    }
    set end [lindex $ends 0]
    if {![$end is_check]} {
        fail "the $delay path through $through in $scene ends at no register check"
    }
    set clock_time [expr {[$end target_clk_time] + [$end target_clk_delay]}]
    if {$delay eq "max"} {
        set value [expr {$clock_time - [$end margin] + [$end check_crpr] - [$end data_required_time]}]
    } else {
        set value [expr {[$end data_required_time] - $clock_time - [$end margin] - [$end check_crpr]}]
    }
    expr {$value * 1e9}
}

note [format "%-12s %9s %12s %12s" scene period "setup unc." "hold unc."]
set through [get_pins [lindex $copies 0]/issue_*]
foreach mode $modes {
    set_scene ${mode}_slow
    set period($mode) [get_property [get_clocks clk_core] period]
    foreach corner $scene_corners {
        set scene ${mode}_$corner
        set setup_unc($scene) [path_uncertainty $scene max $through]
        set hold_unc($scene) [path_uncertainty $scene min $through]
        foreach value [list $setup_unc($scene) $hold_unc($scene)] {
            if {$value < -1e-4 || $value > $period($mode) / 4.0} {
                fail "uncertainty of $value ns in $scene is out of range"
            }
        }
        note [format "%-12s %9.4f %12.4f %12.4f" $scene $period($mode) $setup_unc($scene) $hold_unc($scene)]
    }
}
note ""

# PINS AND GROUPS
set first [lindex $copies 0]
set ports [lsort -dictionary [lmap pin [get_pins $first/*] { get_property $pin name }]]
foreach port $ports {
    set match ""
    foreach entry $groups {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $port]} {
                set match [lindex $entry 0]
            }
        }
    }
    if {$match ne ""} {
        lappend group_ports($match) $port
    } elseif {[lsearch -exact $ungrouped $port] < 0} {
        fail "port $port of $block is in no group"
    }
}
foreach entry $groups {
    set group [lindex $entry 0]
    if {![info exists group_ports($group)]} {
        fail "group $group matches no port of $block"
    }
}
note "Ports of $block in no group: [join $ungrouped {, }]"
note ""

# TOP-SIDE DELAY OF ONE PIN
# Returns the late or early delay and the leaf pin that gave it, or an empty
# list where no clk_core path through the pin reaches a check.
proc top_delay {scene copy port side} {
    global mean period setup_unc hold_unc other_launch
    set mode [lindex [split $scene _] 0]
    set direction [get_property [get_pins $copy/$port] direction]
    if {$direction eq "input"} {
        set leaves [copy_pin_leaves $copy $port input]
    } else {
        set leaves [copy_pin_leaves $copy $port output]
        if {[llength $leaves] != 1} {
            fail "$copy/$port has [llength $leaves] drivers inside the copy"
        }
    }
    if {![llength $leaves]} {
        return {}
    }
    set index [expr {$side eq "late" ? 1 : 0}]
    set worst {}
    foreach leaf $leaves {
        set arrivals [pin_times report_arrival $scene $leaf]
        set requireds [pin_times report_required $scene $leaf]
        dict for {tag arrival} $arrivals {
            if {[lindex $tag 0] ne "clk_core"} {
                lappend other_launch($copy/$port,$mode) [lindex $tag 0]
                continue
            }
            if {![dict exists $requireds $tag]} {
                continue
            }
            set required [dict get $requireds $tag]
            foreach transition {0 2} {
                set at [lindex $arrival [expr {$transition + $index}]]
                set need [lindex $required [expr {$transition + $index}]]
                if {$at eq "---" || $need eq "---"} {
                    continue
                }
                if {$direction eq "input"} {
                    set value [expr {$at - $mean($scene,$copy)}]
                } elseif {$side eq "late"} {
                    set value [expr {$mean($scene,$copy) + $period($mode) - $setup_unc($scene) - $need}]
                } else {
                    set value [expr {$mean($scene,$copy) + $hold_unc($scene) - $need}]
                }
                if {![llength $worst] || ($side eq "late" && $value > [lindex $worst 0]) || ($side eq "early" && $value < [lindex $worst 0])} {
                    set worst [list $value [get_full_name $leaf]]
                }
            }
        }
    }
    return $worst
}

# BUDGET BY COPY AND GROUP
# Late delays come from the slow corner and early ones from the fast corner.
set failures {}
set untimed {}
note "Worst top-side delay (ns) by copy and group, late at the slow corner and early at the fast corner"
note [format "%-10s %-13s %-6s %9s %7s %9s %7s %6s  %s" copy group mode late budget early budget timed "worst late pin"]
foreach copy $copies {
    foreach entry $groups {
        set group [lindex $entry 0]
        foreach mode $modes {
            foreach {side corner} {late slow early fast} {
                set scene ${mode}_$corner
                set worst {}
                set timed 0
                foreach port $group_ports($group) {
                    set result [top_delay $scene $copy $port $side]
                    if {![llength $result]} {
                        lappend untimed "$copy/$port $mode $side"
                        continue
                    }
                    incr timed
                    lassign $result value leaf
                    if {![llength $worst] || ($side eq "late" && $value > [lindex $worst 0]) || ($side eq "early" && $value < [lindex $worst 0])} {
                        set worst [list $value $port $leaf]
                    }
                }
                set found($side) $worst
                set timed_count($side) $timed
            }
            set late_limit $late_budget($mode,$group)
            set early_limit $early_budget($mode,$group)
            if {[llength $found(late)]} {
                set late_text [format %9.3f [lindex $found(late) 0]]
                set late_port [lindex $found(late) 1]
                set worst_late($copy,$group,$mode) $found(late)
                if {[lindex $found(late) 0] > $late_limit} {
                    set text [format "%s %s %s late %.3f ns over %.3f ns at %s" $copy $group $mode [lindex $found(late) 0] $late_limit $late_port]
                    if {[info exists constraint_budget($mode,$group)] && [lindex $found(late) 0] <= $constraint_budget($mode,$group)} {
                        append text [format " (meets the constraint budget of %.3f ns)" $constraint_budget($mode,$group)]
                    }
                    lappend failures $text
                }
            } elseif {[info exists static($mode,$group)]} {
                set late_text [format %9s static]
                set late_port "($static($mode,$group))"
            } else {
                set late_text [format %9s untimed]
                set late_port -
                lappend failures "$copy $group $mode late: no timed pin"
            }
            if {[llength $found(early)]} {
                set early_text [format %9.3f [lindex $found(early) 0]]
                if {[lindex $found(early) 0] < $early_limit} {
                    lappend failures [format "%s %s %s early %.3f ns under %.3f ns at %s" $copy $group $mode [lindex $found(early) 0] $early_limit [lindex $found(early) 1]]
                }
            } elseif {[info exists static($mode,$group)]} {
                set early_text [format %9s static]
            } else {
                set early_text [format %9s untimed]
                lappend failures "$copy $group $mode early: no timed pin"
            }
            set ports_total [llength $group_ports($group)]
            note [format "%-10s %-13s %-6s %s %7.3f %s %7.3f %6s  %s" $copy $group $mode $late_text $late_limit $early_text $early_limit \
                "$timed_count(late)/$ports_total" $late_port]
        }
    }
}
note ""

note "Untimed pins (no clk_core path through them reaches a check)"
if {![llength $untimed]} {
    note "  none"
}
foreach entry $untimed {
    lassign $entry pin mode side
    set text "  $pin $mode $side"
    if {[info exists other_launch($pin,$mode)]} {
        append text ", launched by [join [lsort -unique $other_launch($pin,$mode)] {, }] alone"
    }
    note $text
}
note ""

# SLICE PORT CONDITIONS
# The slice is timed with edges near its own transition limit at its inputs
# and a fixed load on each output, both set in its constraints of each mode.
# They are read from those files, each evaluated with every constraint
# command but set_max_transition and set_load doing nothing. CHECK_CONDITIONS
# names a folder that holds other copies of the files.
proc port_conditions {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set reader [interp create]
    $reader eval {
        set slews {}
        set loads {}
        proc unknown {args} { return "" }
        proc source {args} { return "" }
        proc current_design {args} { return design }
        proc all_outputs {args} { return outputs }
        proc set_max_transition {args} { lappend ::slews $args }
        proc set_load {args} { lappend ::loads $args }
    }
    if {[catch {$reader eval $text} message]} {
        fail "$file could not be read for its port conditions: $message"
    }
    set slews {}
    foreach call [$reader eval {set slews}] {
        if {[lindex $call end] eq "design" && ![string match -* [lindex $call 0]]} {
            lappend slews $call
        }
    }
    set loads {}
    foreach call [$reader eval {set loads}] {
        if {[lindex $call end] eq "outputs"} {
            lappend loads $call
        }
    }
    interp delete $reader
    if {[llength $slews] != 1 || [llength [lindex $slews 0]] != 2} {
        fail "$file has no single set_max_transition on the design: $slews"
    }
    if {[llength $loads] != 1 || [llength [lindex $loads 0]] != 2} {
        fail "$file has no single set_load on all outputs: $loads"
    }
    set slew [lindex $slews 0 0]
    set load [lindex $loads 0 0]
    if {![string is double -strict $slew] || ![string is double -strict $load]} {
        fail "$file has a port condition that is no number: $slew ns, $load pF"
    }
    list $slew $load
}

foreach mode $modes {
    if {![info exists block_sdc($mode)]} {
        fail "flow/$block_level($block)/settings.tcl names no constraints for mode $mode"
    }
    lassign [port_conditions $block_sdc($mode)] slew_limit($mode) load_limit($mode)
    if {[info exists ::env(CHECK_CONDITIONS)]} {
        set constraint_slew($mode) $slew_limit($mode)
        set constraint_load($mode) $load_limit($mode)
        set file [file join $::env(CHECK_CONDITIONS) [file tail $block_sdc($mode)]]
        lassign [port_conditions $file] slew_limit($mode) load_limit($mode)
        puts "budget_check: port conditions of mode $mode read from $file"
    }
}

# The slew of an input is the worst at the copy's own input cells, which
# stand beside the pin; the load of an output is the total on its net, the
# slice's short stub included.
proc worst_slew {scene leaves} {
    set worst ""
    foreach leaf $leaves {
        with_output_to_variable text [list report_slews -scenes $scene -digits 6 $leaf]
        if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_low rise_high fall_low fall_high]} {
            fail "unparsed slews of [get_full_name $leaf] in $scene: $text"
        }
        foreach value [list $rise_high $fall_high] {
            if {![string is double -strict $value]} {
                fail "no slew at [get_full_name $leaf] in $scene: $text"
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc net_load {scene net} {
    with_output_to_variable text [list report_net -scene $scene -digits 6 $net]
    if {![regexp {Total capacitance: [0-9.eE+-]+-([0-9.eE+-]+)} $text -> value]} {
        fail "no total capacitance for $net in $scene"
    }
    return $value
}

note "Slice port conditions at the slow corner: worst input slew at the copy's input cells and worst output load, against the slice's constraints"
foreach mode $modes {
    note [format "  %-6s inputs at most %.3f ns, outputs at most %.4f pF" $mode $slew_limit($mode) $load_limit($mode)]
}
note [format "%-10s %-13s %-6s %9s %9s  %-24s %9s %9s  %s" copy group mode "slew ns" limit "worst input" "load pF" limit "worst output"]
foreach copy $copies {
    foreach entry $groups {
        set group [lindex $entry 0]
        foreach mode $modes {
            set scene ${mode}_slow
            set slew ""
            set slew_port -
            set load ""
            set load_port -
            foreach port $group_ports($group) {
                if {[get_property [get_pins $copy/$port] direction] eq "input"} {
                    set leaves [copy_pin_leaves $copy $port input]
                    if {![llength $leaves]} {
                        fail "no load of $copy/$port inside the copy"
                    }
                    set value [worst_slew $scene $leaves]
                    if {$slew eq "" || $value > $slew} {
                        set slew $value
                        set slew_port $port
                    }
                } else {
                    set value [net_load $scene $copy/$port]
                    if {$load eq "" || $value > $load} {
                        set load $value
                        set load_port $port
                    }
                }
            }
            if {$slew ne "" && $slew > $slew_limit($mode)} {
                set text [format "%s %s %s input slew %.3f ns over %.3f ns at %s" $copy $group $mode $slew $slew_limit($mode) $slew_port]
                if {[info exists constraint_slew($mode)] && $slew <= $constraint_slew($mode)} {
                    append text [format " (meets the %.3f ns of the slice constraints)" $constraint_slew($mode)]
                }
                lappend failures $text
            }
            if {$load ne "" && $load > $load_limit($mode)} {
                set text [format "%s %s %s output load %.4f pF over %.4f pF at %s" $copy $group $mode $load $load_limit($mode) $load_port]
                if {[info exists constraint_load($mode)] && $load <= $constraint_load($mode)} {
                    append text [format " (meets the %.4f pF of the slice constraints)" $constraint_load($mode)]
                }
                lappend failures $text
            }
            set slew_text -
            if {$slew ne ""} {
                set slew_text [format %.3f $slew]
            }
            set load_text -
            if {$load ne ""} {
                set load_text [format %.4f $load]
            }
            note [format "%-10s %-13s %-6s %9s %9.3f  %-24s %9s %9.4f  %s" $copy $group $mode \
                $slew_text $slew_limit($mode) $slew_port $load_text $load_limit($mode) $load_port]
        }
    }
}
note ""

# TRACE
# The worst late input and output of the first copy in func_slow, with the
# full path, so the sign of the delay can be followed by hand.
set scene func_slow
foreach direction {input output} {
    set pick {}
    foreach entry $groups {
        set group [lindex $entry 0]
        if {![info exists worst_late($first,$group,func)]} {
            continue
        }
        foreach port $group_ports($group) {
            if {[get_property [get_pins $first/$port] direction] ne $direction} {
                continue
            }
            set result [top_delay $scene $first $port late]
            if {[llength $result] && (![llength $pick] || [lindex $result 0] > [lindex $pick 0])} {
                set pick [concat $result [list $port]]
            }
        }
    }
    if {![llength $pick]} {
        fail "no timed $direction of $first to trace"
    }
    lassign $pick value leaf port
    note [format "Trace of %s/%s in %s: top-side delay %.4f ns at %s, mean clock arrival %.4f ns" \
        $first $port $scene $value $leaf $mean($scene,$first)]
    note "  arrival at $leaf: [pin_times report_arrival $scene [get_pins $leaf]]"
    note "  required at $leaf: [pin_times report_required $scene [get_pins $leaf]]"
    lappend traces [list $port $leaf]
}
note ""

# VERDICT
note "Failures"
if {![llength $failures]} {
    note "  none"
}
foreach entry $failures {
    note "  FAIL $entry"
}
close $report_file
foreach entry $traces {
    lassign $entry port leaf
    report_checks -through [get_pins $leaf] -scenes $scene -path_delay max -format full_clock_expanded -digits 4 >> $report
}
puts "budget_check: report in $report"

if {[llength $failures]} {
    puts "budget_check: [llength $failures] budget or port condition item(s) not met"
    puts "budget_check: FAIL"
    exit 1
}
puts "budget_check: PASS"
