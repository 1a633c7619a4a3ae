# Metal2 is crowded by pin access, so it gets the largest cut of global
# routing capacity, which shortens detailed routing on this kit.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin 0.1
set antenna_margin 10
