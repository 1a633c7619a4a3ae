Layout runs
===========

Each run that decided something has a record beside this file. WNS, TNS and
hold are the flow's own figures at its last stage (slow and fast corners in
one session, extracted after routing); sign-off extracts afresh and may
differ. Area is the standard-cell and macro area that the flow reports.

========================= ============ ========= ======= ======== ======== ===== ============
Run                       Stage        WNS (ns)  TNS     Hold     Overflow DRC   Area (um2)
========================= ============ ========= ======= ======== ======== ===== ============
``01_slice_grid``         floorplan    n/a       n/a     n/a      n/a      n/a   n/a
``02_slice_kit_lef``      GDS          +1.478    0.000   +0.082   0        0     384,251
``03_slice_platform``     abstract     +1.492    0.000   +0.065   0        0     387,381
``04_slice_pins``         abstract     +1.307    0.000   +0.096   0        0     383,955
``05_top_fifo_column``    global route +0.421    0.000   +0.004   1,172    n/a   4,020,615
``06_top_routed``         GDS          +0.437    0.000   +0.060   0        0     4,029,760
``07_slices_turned``      abstract     +1.323    0.000   +0.078   0        0     383,188
``07_slices_turned``      GDS          +0.509    0.000   +0.035   0        0     4,029,328
``08_random_start``       abstract     +1.375    0.000   +0.085   0        0     384,458
``08_random_start``       GDS          +0.647    0.000   +0.078   0        0     4,033,552
``09_top_mutants``        bench        n/a       n/a     n/a      n/a      n/a   n/a
``10_hold_eco``           slice ECO    +1.416    0.000   +0.139   0        0     386,149
``10_hold_eco``           top ECO      +0.485    0.000   +0.139   0        0     4,035,818
``11_top_full_drc``       GDS, DRC     n/a       n/a     n/a      n/a      0     n/a
``12_power``              slice ECO    +0.385    0.000   +0.140   0        0     378,096
``12_power``              top ECO      +0.652    0.000   +0.100   0        0     4,007,886
``13_spares``             slice ECO    +0.482    0.000   +0.103   0        0     387,388
``13_spares``             top ECO      +0.801    0.000   +0.155   0        0     4,021,517
``13_spares``             top DRC      n/a       n/a     n/a      n/a      0     n/a
``14_top_tests``          bench        n/a       n/a     n/a      n/a      n/a   n/a
``15_metal_eco``          metal ECO    +0.750    0.000   +0.155   n/a      0     4,021,517
``16_three_mac``          slice GDS    +0.354    0.000   +0.099   0        0     441,442
``16_three_mac``          top GDS      +0.989    0.000   +0.160   0        0     4,378,996
``17_three_mac_closure``  top GDS      +0.989    0.000   +0.160   0        0     4,379,076
``18_mends``              slice GDS    +0.470    0.000   +0.091   0        0     390,810
``18_mends``              top GDS      +0.547    0.000   +0.160   0        0     4,042,468
``18_mends``              m3 slice GDS +0.437    0.000   +0.107   0        0     446,624
``18_mends``              m3 top GDS   +0.588    0.000   +0.160   0        0     4,400,041
``19_window_order``       top GDS      +0.644    0.000   +0.159   0        0     4,038,896
``19_window_order``       m3 top GDS   +0.573    0.000   +0.160   0        0     4,396,635
========================= ============ ========= ======= ======== ======== ===== ============

The run 19 layouts are the tops of release 1.6, laid out anew for the
window check mend on the slices of run 18 (``19_window_order.rst``;
``signoff/v1.6_*.txt``). The run 18 layouts are those of release 1.5, whose
slices release 1.6 keeps. The run 17 layout is the three-MAC top closed on its antenna breach, and
run 17 also records release 1.4's clean-clone build of both products
(``17_three_mac_closure.rst``; ``signoff/v1.4.txt`` and the
``signoff/v1.4_*.txt`` excerpts). The run 16 layouts are the three-MAC derivative's first full pass
(``16_three_mac.rst``), levels ``cle_slice_m3`` and ``cle_top_m3``. The
rows of those names in ``signoff.csv`` are the sign-off figures of release
1.4's build: the slice's equal run 16's, the top's are run 17's closed
layout. The run 15
layout is the top of release 1.3, release 1.2's top after a metal-only ECO,
on the same cells and area. The run 13 layouts are those of release 1.2, the
run 12 layouts those of release 1.1, and the run 10 layouts those of release
1.0. From run 13 on, the flow's figures are those of its final timing, one
corner a session on its last extraction, which the sign-off repeats (run
13). The sign-off's own figures for them are in ``signoff.csv`` (written by
``scripts/record_figures.py``) and ``signoff/``, from ``make signoff`` in a
clean clone of the release commit (README). In ``signoff/``,
``cle_slice.txt``, ``cle_top.txt``, ``cle_top_eco.txt``, ``checks.txt`` and
``drc_full_eco.txt`` are excerpts of the release 1.3 runs' logs, cut by
``scripts/record_excerpt.py`` with build paths made relative; ``v1.3.txt``
sums up that run. ``v1.2.txt`` and ``v1.2_*.txt`` keep release 1.2's records
(its checksums are the ECO's base), and ``v1.0_*.txt`` and ``v1.1.txt`` the
earlier releases'. ``m3_cle_slice.txt``, ``m3_cle_top.txt``,
``m3_checks.txt`` and ``m3_drc_full.txt`` are excerpts of run 16's sign-off
runs, project checks and full DRC of the top, and ``m3_checksums.txt`` holds
its checks of the two-MAC builds and the checksums of its own layouts.
``v1.4.txt`` sums up release 1.4's build of both products, with its times
and the derivative's checksums. ``v1.4_checks.txt`` (the two-MAC checks and
hand-off), ``v1.4_m3_cle_slice.txt``, ``v1.4_m3_cle_top.txt``,
``v1.4_m3_checks.txt``, ``v1.4_m3_release.txt`` (the derivative's release
bars) and ``v1.4_m3_drc_full.txt`` are excerpts of that build's logs.
``freeze.rst`` gives the outline, areas and cell counts of the RTL freeze
layouts (run 08).

The records of releases 1.0 to 1.4 stay unchanged as the records of
those releases. Release 1.5 lays out every level of both products anew
from the sources, so ``make signoff`` no longer checks any layout against
the checksums in ``signoff/v1.2.txt`` and ``signoff/v1.3.txt``. They remain
the base and the result of the release 1.3 ECO, which runs at commit
1c1a378 (tag ``v1.4``). Run record 18 gives release 1.5's layouts, and
``v1.5_*.txt`` are excerpts of its development build's sign-off runs and
checks. Run record 19 gives release 1.6's tops, and ``v1.6_*.txt``
are excerpts of its development build's sign-off runs and checks.
