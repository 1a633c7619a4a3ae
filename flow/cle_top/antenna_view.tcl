# SLICE ANTENNA VIEW
# The slice's abstract gives each input's gate area on the layer where the
# slice's own wiring first reaches the gate, often Metal5 through a bridge
# inside the slice. The sign-off's antenna check counts that gate from the
# pin's own layer, so the top is routed against a copy of the abstract in
# which every gate area stands on the pin's layer. Diffusion areas keep
# their layers, so the copy is the stricter reading of both. A saved
# database keeps the copy but takes its slices back from the abstract when
# it is read, so the route stage and every ECO round put them on the copy.
set db [ord::get_db]
set block [ord::get_db_block]

if {[$db findLib cle_slice_antenna] eq "NULL"} {
    set lef_file [open [lindex $block_lefs 0]]
    set lef_text [read $lef_file]
    close $lef_file
    set gate_areas [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $lef_text {\1 ;} lef_text]
    if {$gate_areas == 0} {
        error "antenna view: no gate area in [lindex $block_lefs 0]"
    }
    file mkdir $build_dir/route
    set lef_file [open $build_dir/route/cle_slice_antenna.lef w]
    puts -nonewline $lef_file $lef_text
    close $lef_file
    read_lef -library $build_dir/route/cle_slice_antenna.lef
    puts "antenna view: $gate_areas gate areas on their pin layers"
}

set view_master [[$db findLib cle_slice_antenna] findMaster cle_slice]
set on_view 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cle_slice"} {
        continue
    }
    if {[$inst getMaster] ne $view_master && ![$inst swapMaster $view_master]} {
        error "antenna view: [$inst getName] does not take the view"
    }
    incr on_view
}
if {$on_view != 4} {
    error "antenna view: $on_view slices on the view, not 4"
}
puts "antenna view: $on_view slices on the view"
