# Antenna ratios of every net into a slice input of a top, read two ways.
source flow/config.tcl

set report_dir build/checks/antenna
if {[info exists ::env(CHECK_ANTENNA_DIR)]} {
    set report_dir $::env(CHECK_ANTENNA_DIR)
}
file mkdir $report_dir
set def_file $build_dir/final/final.def
if {[info exists ::env(CHECK_TECH_LEF)]} {
    set tech_lef $::env(CHECK_TECH_LEF)
}
foreach file [concat [list $def_file $tech_lef] $block_lefs] {
    if {![file exists $file]} {
        puts "slice_antennas: missing $file"
        puts "slice_antennas: FAIL"
        exit 1
    }
}
if {[llength $block_lefs] != 1} {
    puts "slice_antennas: $level has [llength $block_lefs] block abstracts, not one"
    puts "slice_antennas: FAIL"
    exit 1
}

# LAYOUT
# The final DEF with the slice's abstract as handed off, not the final
# database, whose slice master may be the route stage's antenna view.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]

# SLICE INPUTS
set pin_list [open $report_dir/${level}_pins.txt w]
set slices {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
        continue
    }
    lappend slices $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        puts $pin_list "[$net getName] [$inst getName]/[[$iterm getMTerm] getName]"
    }
}
close $pin_list

# ABSTRACT AS WRITTEN
# Each gate area counts from the layer that the abstract gives it.
set abstract_count [check_antennas -verbose -report_file $report_dir/${level}_abstract.rpt]

# GATE AREAS ON THE PIN LAYER
# The same gates counted from the pin's own layer, as the sign-off counts them.
set slice_abstract [lindex $block_lefs 0]
set lef_file [open $slice_abstract]
set lef_text [read $lef_file]
close $lef_file
set gate_areas [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $lef_text {\1 ;} lef_text]
set view_file $report_dir/${level}_pin_layer.lef
set lef_file [open $view_file w]
puts -nonewline $lef_file $lef_text
close $lef_file
read_lef -library $view_file
set view_master [[$db findLib ${level}_pin_layer] findMaster [[[lindex $slices 0] getMaster] getName]]
foreach inst $slices {
    if {![$inst swapMaster $view_master]} {
        puts "slice_antennas: [$inst getName] does not take the pin-layer view"
        puts "slice_antennas: FAIL"
        exit 1
    }
}
set pin_layer_count [check_antennas -verbose -report_file $report_dir/${level}_pin_layer.rpt]

puts "slice_antennas: [llength $slices] slices, $gate_areas gate areas moved, violating nets $abstract_count as written and $pin_layer_count on the pin layer"
