02: first slice layout, read with the kit's LEF
===============================================

The first slice RTL (18,477 cells, 2,321 registers, 317,754 um2 with the
SRAM) went through the whole flow with the kit's technology and cell LEF. The
core came out at 986.40 x 619.92 um, all 2,321 flops were swapped for scan
flops and stitched into four chains of 578 to 581 flops, and the layout
routed without violations.

The sign-off's early checks could not read the placed DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The sign-off reads the open flow platform's copy of the cell and technology
LEF, whose Via5 generate rule is named ``viagen56`` and whose TopMetal1 pitch
is 2.28 um (3.28 um in the kit's copy). The flow now reads the platform's
LEF and cell Liberty, and the kit's SRAM views, as the sign-off does.

====================== ========= =========
Figure                 Placed    Final
====================== ========= =========
WNS, slow (ns)         +1.163    +1.478
hold (ns)              -0.109    +0.082
DRC                    n/a       0
====================== ========= =========

The placed hold figure is before the clock tree and hold repair. Only the
early checks were run; the full sign-off was not.
