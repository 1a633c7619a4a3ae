17: closure and release of the three-MAC derivative
===================================================

Run 16 left ``cle_top_m3`` SIGNOFF OPEN on one antenna breach and the
mutant bar. This run found why the router and the sign-off disagreed on the
breach, fixed it in the derivative's route and ECO stages, checked every
slice input net of all three tops, added the checks that the derivative's
release needs, and built both products once from a clean clone of the
release commit. All layout ran with eight threads.

Antenna breach at a slice pin
-----------------------------

The sign-off's ``layout`` check failed ``net7560``, the broadcast
``issue_uop[41]`` from ``rebuffer7580`` to ``u_slice0`` and ``u_slice2``:

::

    Pin:   u_slice0/issue_uop[41] (cle_slice)
      Layer: Metal4
        Partial area ratio:  207.99
        Cumulative area ratio:  218.02
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

The router's own check of the same routed database passed every net. The
two read the slice abstract differently. For this pin it gives:

========================= =============================================
Abstract statement        Value
========================= =============================================
pin shape                 Metal3, on the slice's west edge
``ANTENNAGATEAREA``       0.1807 um2 ``LAYER Metal5``
``ANTENNADIFFAREA``       none
partial metal area        10.148 (Metal3), 0.229 (Metal4), 15.034
                          (Metal5) um2
========================= =============================================

The slice's routed DEF shows why the gate stands on Metal5. The pin's Metal3
runs 50 um into the slice, climbs to Metal5 and crosses 75 um to a via
stack down to the input of ``rebuffer2264``. The slice's router put that
bridge in, and the slice has no diode on the net. The gate therefore joins
the pin only once Metal5 is etched.

- The router's check takes the gate from the layer that the abstract gives.
  It counts ``u_slice0``'s gate against Metal5 and above alone, where the
  whole net, the top's diodes and driver included, is joined. It read a
  cumulative ratio of 100.66 there, against 108,888 with the diodes.
- The sign-off's check takes the gate area but not its layer, and counts
  the gate from the pin's own layer. It does not add the abstract's
  partial metal areas either. On Metal4 it found 37.6 um2 of the top's
  wire joined to the pin, 187 um running north from ``u_slice0``'s pin
  in the west side channel. The top's two diodes on the net (``slice_diode_157``
  and ``slice_diode_988``) lie in the centre strip, the nearest rows to the
  pin, and the router joined them to that run through a Metal5 bridge at
  y = 1375.08 um, so the check credits them to no Metal4 segment.

For the real layout the router's reading is the right one. While Metal3 and
Metal4 are etched, the top's wire at that pin is joined to no gate inside
the slice, so it cannot charge one. When Metal5 is etched the net is whole.
The sign-off's reading is stricter, and its ``layout`` check is the judge,
so we routed the top to meet both. No ``tool:`` row was needed.

Fix
^^^

The derivative's route hook writes ``route/cle_slice_antenna.lef``, a copy
of the abstract with every gate area on its pin's layer (234 statements)
and the diffusion areas on their own layers, and puts the four slices on it
before global routing. That is stricter than either check. A database read
again takes its slices back from the abstract by name, which the first try
of the fix showed. Its ECO rounds rerouted one net, ``issue_uop[101]``, to
a pin-layer ratio of 352.87. The derivative's ECO hook therefore puts the
slices on the copy in every round too (``flow/cle_top_m3/antenna_view.tcl``,
``flow/README.rst``). The two-MAC levels run no such hook.

=================================== ========= =========== ===========
Router's count at the top           run 16    first try   final
=================================== ========= =========== ===========
global route, nets at risk          35        35          35
detailed route, nets bridged        193       224         224
ECO round 1, nets bridged           n/a       8           10
ECO round 2, nets bridged           n/a       2           2
check after the last reroute        0         0           0
=================================== ========= =========== ===========

The first try and the final run read the pin-layer copy at the route
stage, and the final run in its ECO rounds too. Run 16's ECO logs were not
kept. Every stage before routing is unchanged, and so are the top's setup
and hold after the ECO rounds (+0.989 and +0.160 ns, as in run 16).

All slice inputs
^^^^^^^^^^^^^^^^

``make TOP-check-antennas`` (``scripts/slice_antennas.tcl`` and
``slice_antennas.py``) reads the final DEF of a top with the slice abstract
as handed off, runs the router's check with the abstract as written and
again with the pin-layer copy, and lists the worst ratio of every slice
input pin in both readings. Any pin over its limit fails:

=================== ====== ======= ================================ ================================
Top                 Pins   Nets    Worst, as written                Worst, pin layer
=================== ====== ======= ================================ ================================
``cle_top_m3``,     932    723     198.79, ``issue_uop[107]``       352.87 / 205.62 (2 over 200),
first try                          of ``u_slice2``                  ``issue_uop[101]`` and ``[91]``
                                                                    of ``u_slice0``
``cle_top_m3``,     932    723     198.79, ``u_slice2/issue_uop``   198.79, the same pin
closed                             ``[107]``, Metal4
``cle_top``         932    724     198.71, ``u_slice0/issue_uop``   198.71, the same pin
                                   ``[97]``, Metal4
``cle_top_eco``     932    724     198.71, the same pin             198.71, the same pin
=================== ====== ======= ================================ ================================

On run 16's layout the pin-layer reading failed ``net7560`` at 276.24 (the
router's figure, which adds the abstract's partial metal, against the
sign-off's 218.02) and ``net12353`` (``issue_uop[91]``) at 204.69, which
the sign-off passed. Both two-MAC tops pass both readings, with their worst
pin 0.6% under the limit. Their broadcast nets have the same shape, and the
router held them at its own limit, so they pass by that margin alone. They
stay as released, since their checksums are the release's.
``check-antennas-bad`` cuts the cumulative limits of a copy of the
technology LEF from 200 to 100, and the check then fails 184 slice pins of
the closed top (187 on the first try's layout).

Shared scripts and the two-MAC builds
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fix changed two shared files: ``flow/config.tcl`` (a derived level runs
its own hooks after the borrowed ones) and the Makefile (the route and ECO
stages hash the block views and the ``antenna_view`` hook). Every two-MAC
stage therefore ran again in the development build folder, and ``make
cle_top_eco-release-check`` passed on the result: the routed DEF and GDS of
``cle_slice`` and ``cle_top`` equal release 1.2's checksums and those of
``cle_top_eco`` release 1.3's. The derivative's slice, rebuilt with the
same changes, equals run 16's checksums too.

Closed layout and sign-off
--------------------------

=============================== ================== ==================
Figure of ``cle_top_m3``        run 16             run 17, closed
=============================== ================== ==================
sign-off verdict                SIGNOFF OPEN,      SIGNOFF OPEN on
                                antenna and        mutants alone
                                mutants
antenna, sign-off               1 net (218.02)     none
antenna, pin-layer reading      2 pins over 200    none (198.79)
setup, slow, func (sign-off)    +0.989 ns          +0.989 ns
hold, fast (sign-off)           +0.160 ns          +0.160 ns
wire length                     4,379,770 um       4,375,800 um
power, typical                  91.86 mW           91.85 mW
die area                        6,585,187 um2      6,585,187 um2
                                                   (goal 6,650,000)
mutants, all / control          25 / 30, 15 / 20   the same
=============================== ================== ==================

Run 17's column is the sign-off run of the closed layout on the
development build. It failed only the antenna check, on the pending row
that the breach had left: ``nothing fails under the pending row
cle_top_m3:antenna: remove the row``. With the row removed, ``signoff run
--only antenna`` passed. Every other check passed or stayed open as in
run 16, the die-area goal included. The slice's layout did not change, so
its sign-off of run 16 (SIGNOFF PASS, 729,280 um2 against the goal of
735,000) stands for it, and the release build ran both again.

Project checks on the closed layout
-----------------------------------

``make m3-checks`` without the probe, on the development build, passed
every check and every bad input failed as it must. The figures that moved
since run 16:

============================== ================== ==================
Figure                         run 16             run 17
============================== ================== ==================
flat timing, setup / hold      +0.354 / +0.099 ns +0.354 / +0.099 ns
load path, farthest bank       bank 2, +1.242 ns  bank 2, +1.243 ns
slice budget, worst late       3.789 ns           3.821 ns
slice budget, least early      0.035 ns           0.029 ns
slice input slew, worst        1.074 ns           1.085 ns
slice output load, worst       0.276 pF           0.241 pF
``clk_core`` mean / skew, slow 2.560 / 0.257 ns   2.566 / 0.226 ns
============================== ================== ==================

The names check and the hand-off check are new, and both passed on the
closed layout with the two-MAC hand-off beside it (``make handoff``).

Survivors of the control draw
-----------------------------

No port shows any of the five control-draw survivors, so no bench test
could catch them, and the bench stays locked in this release in any case.
The probe gained a check behind four of them (project checks, Probe), each
seen to fail on its fault put in by hand:

============ ================================= ================== ===========
Mutant       Check                             Fault              Runs failed
============ ================================= ================== ===========
95           ``mac_hold``                      ``mac_gate``       22 of 22
96           ``answer_hold``                   ``answer_gate``    18 of 22
104          ``ack_fifo_read``                 ``rd_ack_open``    2 of 22
(read side)  ``ack_fifo_write``                ``wr_ack_open``    8 of 22
106          ``reset_step``                    ``acc_step_reset`` 22 of 22
============ ================================= ================== ===========

``make bench-probe-m3-bad`` failed on all 15 faults, the ten of run 16
included, and ``make bench-probe-m3`` and the two-MAC ``make bench-probe``
still pass 22 of 22. Mutant 97, lane 2's row register loaded in every
cycle, is equivalent: the fault in a copy of the patched RTL passed all 22
probe runs, bench and probe checks alike, because a held-back load or store
lane keeps its operation at the head of the operation FIFO, so each extra
load writes the same row again. It stays untested. The two-MAC probe's
fault list does not carry the five new faults, so they were not run on the
two-MAC RTL.

Strict antenna deck
-------------------

The sign-off's ``layout`` check and the router's both read the slice from
its abstract. A stricter reading of the merged GDS, with the slice's real
wiring and diodes in it, is a copy of the kit's KLayout antenna deck that
credits a diode to a net only on the layers at and above the one where the
diode joins it, and never as a flag for the whole net. The copy is made
from the kit at run time and not kept here::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=final.gds -rd topcell=cle_top -rd report=strict.lyrdb

On the release build's closed top GDS (SHA-256 ``8e9a6cbd...``, KLayout
0.30.8) it reported no item in any of its 31 rules, in 1,188 s. To see it
fail, a second copy with the Ant.b ratio set to 100 in place of the kit's
200 ran on the same GDS, and reported 7,502 items on seven metal layers
(1,733 on TopMetal2), in 1,230 s. The deck was not run on the two-MAC tops.

Release build
-------------

From a clean clone of the release commit 1c1a378 with an empty build folder,
on a machine of 15 cores, one build of both products ran in this order
(``runs/signoff/v1.4.txt``):

=============================================== ============ ===========================================
Step                                            Time         Result
=============================================== ============ ===========================================
layouts of both products                        11 min 34 s  two-MAC DEF and GDS equal releases 1.2 and
                                                             1.3; derivative to GDS and views
``make signoff``                                36 min 04 s  exit 0: ``cle_slice`` PASS, ``cle_top`` and
                                                             ``cle_top_eco`` OPEN on mutants, checks pass
``make signoff-m3``                             25 min 39 s  exit 0: ``cle_slice_m3`` PASS, ``cle_top_m3``
                                                             OPEN on mutants, ``m3-checks`` and hand-off
                                                             check pass
release bar, ``cle_slice_m3``                   4 min 13 s   SIGNOFF PASS
release bar, ``cle_top_m3``                     9 min 37 s   SIGNOFF FAIL on the mutant bar alone
``make cle_top_m3-drc-full``                    26 min       PASS, main and extra rules (slices by their
                                                             own run); beside the release bars and the
                                                             end of ``make signoff-m3``
=============================================== ============ ===========================================

The first step was ``make -j2 cle_top_eco-release-check cle_top_eco-synth
cle_top_m3-abstract cle_slice_m3-abstract``, two make jobs of eight layout
threads each, which built the stages that ``make signoff`` and ``make
signoff-m3`` then found built.

The derivative's slice DEF and GDS equal run 16's, and its top's equal the
closed layout of the development build above (DEF ``a5ce9c00...``, GDS
``8e9a6cbd...``; the full sums are in ``runs/signoff/v1.4.txt``). Every
sign-off and project-check figure that this record gives for the
development build is the same in the release build. The development build
ran on another machine whose build folder was not kept, so its times are
not compared. ``runs/signoff.csv`` now holds the release build's sign-off
figures of all five levels (``scripts/record_figures.py``, which now reads
the derivative's reports too); the two-MAC rows did not change.

After the release build, ``make -j4 bench-probe-m3-bad bench-probe-bad``
ran again on this machine, in 2,093 s with exit 0. The probe failed on each
of the 15 faults at three MACs and the 9 at two MACs, the five new faults
in as many runs as in the table above.

CI
--

``.ci/run`` in a fresh clone of the release commit, with an empty ``HOME``,
a bare environment (``env -i`` with ``PATH``, ``HOME``, ``PDK_ROOT`` and
``FLOW_HOME``) and ``CI_CORES=4``, ran beside the release build's first step
and ended ``11 passed, 0 failed`` in 652 s. The same run on the commit
that records this build (aa1319c) ended ``11 passed, 0 failed`` in 644 s.

Not done
--------

- Metal density was not checked on either product.
- The strict antenna deck was not run on the two-MAC tops; they stay as
  released.
- Mutant 97 of the top's control draw has no test, since it is equivalent.
