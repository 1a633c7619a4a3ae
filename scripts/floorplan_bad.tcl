# Settings that break the floorplan and scan targets, for the check's own test.
set core_utilization 0.60
set signal_layers Metal1-TopMetal2
set scan_chain_limit 500
