# Draws a stage's layout for the documents. Run with openroad and
# QT_QPA_PLATFORM=offscreen, as: FLOW_LEVEL=LEVEL FLOW_STAGE=STAGE FLOW_IMAGE=PNG,
# with FLOW_IMAGE_WIDTH=PIXELS to size it
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $build_dir/$::env(FLOW_STAGE)/$level.def
set resolution 2.2
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $::env(FLOW_IMAGE_WIDTH)}]
}
save_image -resolution $resolution $::env(FLOW_IMAGE)
