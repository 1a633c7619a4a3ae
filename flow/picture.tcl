# Draws a stage's layout for the documents. Run with openroad and
# QT_QPA_PLATFORM=offscreen, as: FLOW_LEVEL=LEVEL FLOW_STAGE=STAGE FLOW_IMAGE=PNG
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $build_dir/$::env(FLOW_STAGE)/$level.def
save_image -resolution 2.2 $::env(FLOW_IMAGE)
