# Hold at the top ends on the SRAM inputs, whose fast-corner hold time is
# 0.31 to 0.36 ns; the repair rounds keep 0.16 ns there on extracted wires.
# Setup is repaired up to the 0.70 ns that the release 1.1 top kept.
set hold_margin 0.16
set setup_margin 0.70

# SLICE ANTENNA VIEW
source flow/cle_top/antenna_view.tcl
