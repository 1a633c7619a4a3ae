11: the kit's full DRC deck on the top
======================================

The top's sign-off runs the kit's main DRC rules and leaves out its extra
rules, as the sign-off's release bar does above 10,000 cells. We ran the
main and the extra rules once on the top's GDS with ``make
cle_top-drc-full``, which copies the top's sign-off configuration with
``extra_rules = true`` and runs the sign-off's drc check alone. The GDS was
that of the build of commit a0d9983 (MD5 bdc158bc56c5b90ce508ae4c555c8963),
which the clean build of the release reproduces byte for byte (README).

The run took 64 minutes on 15 cores, most of it in one group of 181 extra
rules that runs flat on one core. Its verdict::

    PASS  drc          3 of 3 items passed, 3858 s
        note: black boxes, not checked inside: cle_slice (passed in build/signoff/cle_slice/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

The check ran 862 KLayout rules and counted no violation. The slices are
checked inside by their own sign-off, which ran the same extra rules on the
same slice GDS and passed.

Markers by rule
---------------

================ ======= ================================================
Rule             Markers Where
================ ======= ================================================
M3.d (Metal3     1       (295.245, 653.0) to (295.765, 653.2) um, inside
min. area)               ``u_slice2``, under pin ``red_out_data[46]``
every other rule 0
================ ======= ================================================

The one marker lies inside the slice's outline, so the check does not count
it. It is not a fault of the layout. The check views a slice as a black box
and keeps only some of its shapes. Here it kept a Metal3 patch of the slice's
own routing (0.52 x 0.20 um) and dropped the via cells whose Metal3
enclosures join it, so the patch stood alone at 0.104 um2. In the merged GDS
the patch and the enclosures of the Via2 and Via3 under the pin form one
polygon. ``scripts/metal_area.py`` measures the merged Metal3 there::

    metal_area: ok 0.1449 um2 (at least 0.144)   (merged top GDS)
    metal_area: below 0.1040 um2 (at least 0.144) (the check's view)

The second line is the script failing on the check's view of the slice, as
it must. The slice's own sign-off, which reads its full GDS, passed M3.d.

Not checked: density (the sign-off's note), and the strict antenna deck that
the sign-off's notes describe. The GDS has no fill beyond the filler cells.
