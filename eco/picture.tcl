# Draws the region of the ECO'd top that the change touched, with the
# changed nets selected. Run with openroad and QT_QPA_PLATFORM=offscreen as
# FLOW_LEVEL=cle_top_eco FLOW_IMAGE=PNG openroad -gui -exit eco/picture.tcl.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $build_dir/final/final.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Changed nets and the box around their pins, with a margin
set box ""
foreach name [split [string trim [read [open $build_dir/eco/changed_nets.txt]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    select -type Net -name $name
    foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        }
    }
}
set margin [expr {20 * $micron}]
lassign $box x0 y0 x1 y1
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {expr {$value / double($micron)}}]
# Other nets are left out, so that the selected ones stand out.
set hidden {}
foreach kind {Power Ground Signal Clock Reset Analog Scan} {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -area $area -width 900 {*}$hidden $::env(FLOW_IMAGE)
