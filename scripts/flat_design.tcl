# Routed netlists of a level and its hardened blocks, linked flat, with each copy's parasitics in every scene.
# The caller sets modes and scene_corners and defines fail.

# Netlists and parasitics of the levels, from final_views.tcl unless named.
# A block's views are those of the level that built it.
set views build/checks/views
if {[info exists ::env(CHECK_VIEWS)]} {
    set views $::env(CHECK_VIEWS)
}

proc view_file {name suffix} {
    global views
    set built $::block_level($name)
    return $views/$built/$built$suffix
}

# INPUTS
foreach name $blocks {
    foreach suffix [concat .v [lmap corner $scene_corners { set _ _$corner.spef }]] {
        if {![file exists [view_file $name $suffix]]} {
            fail "missing [view_file $name $suffix]"
        }
    }
}
foreach file [concat $views/$level/$level.v [lmap corner $scene_corners { set _ $views/$level/${level}_$corner.spef }]] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# LIBRARIES
# A hardened block enters by its own netlist, so its abstract Liberty is not
# read, and its SRAMs, from its own settings, join those of the level.
set all_macros $macros
foreach name $blocks {
    set settings [interp create]
    $settings eval [list source flow/$block_level($name)/settings.tcl]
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
    read_verilog [view_file $name .v]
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
                read_spef -corner $scene -path $instance [view_file $name _$corner.spef]
                incr copies
            }
        }
    }
}
