# KIT
# The cell and technology LEF are the open flow platform's copies, which the
# sign-off reads too: its Via5 rule and TopMetal1 pitch differ from the kit's.
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
    set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
}
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $pdk_dir/libs.ref/sg13g2_stdcell
set sram_dir $pdk_dir/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $cell_dir/gds/sg13g2_stdcell.gds
set klayout_tech $pdk_dir/libs.tech/klayout/tech/sg13g2.lyt
set site CoreSite

# Corner names follow the kit's Liberty files; the SRAM's fast view is characterized at -55 C.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typ) typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C

# Wire and extraction values fitted for this kit by the platform.
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# CELL USE
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_2
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set antenna_cell sg13g2_antennanp

# Largest distance from a register to a complete group of spare cells
set spare_distance 150.0

# Options of every hold repair; the layout tool's settings may add to them.
set hold_repair_options {}

# LEVEL
set level $::env(FLOW_LEVEL)
set build_dir build/$level
set macros {}
set blocks {}
set rtl_defines {}
source flow/$level/settings.tcl

# A derived level may take its hooks from another level's folder.
if {![info exists hook_level]} {
    set hook_level $level
}

set macro_lefs {}
set macro_gds {}
foreach corner {slow typ fast} {
    set macro_libs($corner) {}
}
foreach macro $macros {
    lappend macro_lefs $sram_dir/lef/$macro.lef
    lappend macro_gds $sram_dir/gds/$macro.gds
    foreach corner {slow typ fast} {
        lappend macro_libs($corner) $sram_dir/lib/${macro}_$macro_corner($corner).lib
    }
}

# Hardened blocks enter by their abstract views, one Liberty file a corner.
# A block is built by the level of its own name unless block_level names
# another (a derivative's build of the same module).
set block_lefs {}
set block_gds {}
foreach name $blocks {
    if {![info exists block_level($name)]} {
        set block_level($name) $name
    }
    set view_dir build/$block_level($name)
    lappend block_lefs $view_dir/abstract/$block_level($name).lef
    lappend block_gds $view_dir/final/final.gds
    foreach corner {slow typ fast} {
        lappend macro_libs($corner) $view_dir/abstract/$block_level($name)_$corner_name($corner).lib
    }
}

# SESSION
proc read_views {} {
    global tech_lef cell_lef macro_lefs block_lefs corners cell_lib macro_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $macro_lefs $block_lefs] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $macro_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    global sdc rc_script dont_use_cells
    read_sdc $sdc(func)
    source $rc_script
    set_dont_use $dont_use_cells
    if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
        source $::env(FLOW_TOOL_SETTINGS)
    }
}

# The tree, route and ECO stages each end their repairs with this step.
# Only placement repairs slew and load, and the routes then lengthen wires
# past its estimates (a slice output of the top grew from 0.224 to 0.252 pF),
# so a broken limit is repaired again once the wires are routed and
# extracted, at the ECO stage. On global routes the repair also splits nets
# that meet every limit (865 buffers in the top), so it waits for extraction.
# The functional constraints hold scan_en and test_mode at 0, which hides
# every path into a scan data pin or a block's scan input.
# Sign-off times the shift mode too, so after the functional repair a second
# hold repair runs without that case analysis, with its own margin, and the
# case analysis goes back to the functional values. It also takes back hold
# on the nets that the limit repair changed.
proc repair_shift_hold {margin} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports

    # The limits are repaired without the case analysis too, since under it
    # the test_mode and scan_en trees are constant and carry no slew, while
    # sign-off holds them to the limit in both modes.
    if {$routed && ([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count])} {
        repair_design -slew_margin 10
    }
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_case_analysis 0 $test_ports
}

proc open_stage {stage} {
    global build_dir level
    read_views
    read_db $build_dir/$stage/$level.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir level
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$level.odb
    write_def $build_dir/$stage/$level.def
}

# A derived level runs the borrowed hook first, then its own of that name.
proc source_hook {name} {
    global hook_level level
    set folders [list $hook_level]
    if {$level ne $hook_level} {
        lappend folders $level
    }
    foreach folder $folders {
        set hook flow/$folder/$name.tcl
        if {[file exists $hook]} {
            puts "hook: $hook"
            uplevel #0 [list source $hook]
        }
    }
}

# The platform's tracks miss the cell grid; these follow the site (0.48 um) and the row pitch.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# A hardened block was timed alone against port budgets, and its Liberty view
# times each boundary path whole, so a slow top side can pass against a
# fast block. Before each setup repair, every block input that this level
# drives gets a path delay limit of the budget less a margin, counted from
# the launching register's clock. The limit also subtracts the input's own
# setup time in the view, so that time is added back.
proc apply_block_budgets {} {
    global blocks block_budget block_budget_margin
    if {![llength $blocks]} {
        return
    }
    set pins {}
    foreach name $blocks {
        foreach inst [get_cells -quiet -filter "ref_name == $name" *] {
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || [llength [get_property $pin clocks]]} {
                    continue
                }
                set block_driven 0
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    if {[lsearch -exact $blocks [get_property [get_cells -of_objects $driver] ref_name]] >= 0} {
                        set block_driven 1
                    }
                }
                if {!$block_driven} {
                    lappend pins $pin
                }
            }
        }
    }
    set limited 0
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq "" || [get_property $path startpoint_clock] eq ""} {
            continue
        }
        set setup [expr {[$path margin] * 1e9}]
        set_max_delay -ignore_clock_latency [expr {$block_budget - $block_budget_margin + $setup}] -to $pin
        incr limited
    }
    puts "block budgets: $limited of [llength $pins] block inputs limited to [expr {$block_budget - $block_budget_margin}] ns"
}

proc report_stage {name} {
    puts "== $name"
    report_design_area
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
