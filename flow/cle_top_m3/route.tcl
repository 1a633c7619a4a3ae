source flow/cle_top_m3/antenna_view.tcl
