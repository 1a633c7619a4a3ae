set block [ord::get_db_block]

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps across them, TopMetal2
# straps along the rows over the whole die. The TopMetal2 straps are the
# supply pins. TopMetal1 repeats at 37.8 um, half the usual pitch, because
# the rails' run between straps set most of the drop in the strip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# A slice's TopMetal1 holds its own supply pins. A blockage stops the core
# straps at its edges, also where the abstract leaves the layer open, and the
# TopMetal2 straps above join the pins.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cle_slice"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
define_pdn_grid -name slice -macro -cells cle_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# MEMORIES
# The supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, VDD! only
# along the periphery at the pin edge. Metal5 straps at a 20 um pitch cross
# both parts and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
