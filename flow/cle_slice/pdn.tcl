# CORE GRID
# Metal1 rails under the rows, joined by TopMetal1 straps across them. The
# TopMetal1 straps are the supply pins, which the top joins from TopMetal2.
# Metal5 straps along the rails are left out of the core because the grid
# builder stops on them (PDN-0179, unrepaired rail channels).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over
# its whole height. Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_* -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
