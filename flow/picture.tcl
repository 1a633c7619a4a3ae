# Draws a stage's layout for the documents. Run with openroad and
# QT_QPA_PLATFORM=offscreen, as: FLOW_LEVEL=LEVEL FLOW_STAGE=STAGE FLOW_IMAGE=PNG,
# with FLOW_IMAGE_WIDTH=PIXELS to size it. FLOW_LABELS=1 names the macros,
# which needs openroad -gui, and the script then ends the session itself.
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $build_dir/$::env(FLOW_STAGE)/$level.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set resolution 2.2
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set resolution [expr {[[$block getDieArea] dx] / double($micron) / $::env(FLOW_IMAGE_WIDTH)}]
}

# MACRO NAMES
# The picture shows each instance's name, so the macros take short ones.
set options {}
if {[info exists ::env(FLOW_LABELS)] && $::env(FLOW_LABELS)} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp {^u_slice(\d+)$} $name -> index]} {
            $inst rename "slice_$index"
        } elseif {[regexp {^u_bank(\d+)\.} $name -> index]} {
            $inst rename "bank_$index"
        } elseif {[regexp {^u_fifo\.g_ram\\?\[(\d+)\\?\]\.} $name -> index]} {
            $inst rename "symbol_sram_$index"
        }
    }
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -resolution $resolution {*}$options $::env(FLOW_IMAGE)
