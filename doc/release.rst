Tinian-CLE release 1.0
======================

Release 1.0 hands the Tinian-CLE block to chip integration: the top level
``cle_top`` with its four placed copies of the lane slice ``cle_slice``, as
GDS, LEF, Liberty, routed netlist, SPEF and SDC of both levels, with the
slice's port budgets. The RTL is the one frozen at commit 508f1d7.

The release commit is the one tagged ``v1.0``. Its layouts, figures and
hand-off views come from ``make signoff`` run once in a clean clone of
commit be853c7, which rebuilt both levels to GDS, ran the sign-off of each,
every project check and the hand-off in 59 minutes. The commits after
be853c7 add the records of that run, the release-bar runs and documents
alone; no input of the build changed.

Verdicts
--------

====================================== ===================== =====================
Run                                    ``cle_slice``         ``cle_top``
====================================== ===================== =====================
``signoff run`` (``make signoff``)     SIGNOFF PASS,         SIGNOFF OPEN, 30
                                       30 checks             checks pass, mutants
                                                             open
``signoff run --release``              SIGNOFF PASS          SIGNOFF FAIL, 30
                                                             checks pass, mutants
                                                             fail
kit's extra DRC rules                  pass (in its          pass (run 11,
                                       sign-off)             ``make
                                                             cle_top-drc-full``)
====================================== ===================== =====================

The slice is signed off. The top is not: in both runs the mutant check is
the one item that does not pass, 25 of 30 mutants caught against 26. Its
pending row keeps an ordinary run open, and a release admits no pending
row, so there it fails. The report lines
are in ``runs/signoff/``.

Contents
--------

``make signoff`` of the release commit ends with ``make handoff``, which
writes ``build/handoff/cle_slice/`` and ``build/handoff/cle_top/``:

=========================== ================================================
File                        View
=========================== ================================================
``LEVEL.gds``               merged layout, the top with the slices and SRAMs
``LEVEL.lef``               abstract
``LEVEL_CORNER.lib``        timing view at ``slow_1p08V_125C``,
                            ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``LEVEL.v``                 routed netlist, fill cells left out
``LEVEL_CORNER.spef``       parasitics of the routed level at each corner
``LEVEL.func.sdc``,         constraints of the functional and shift modes
``LEVEL.shift.sdc``
``LEVEL.budgets.csv``       port budgets, read from those constraints
=========================== ================================================

What each view is made by and checked with, and what the chip must provide
(clocks, resets, keep-out, supply straps, port budgets, scan modes), is in
the integration notes.

Figures
-------

From the sign-off of each level in the release build, and the project's
checks on the same build:

===================================== ======================= =======================
Figure                                ``cle_slice``           ``cle_top``
===================================== ======================= =======================
setup slack, slow corner              +1.417 ns               +0.487 ns
hold slack, fast corner               +0.139 ns               +0.131 ns
flat timing, top with its slices      n/a                     +0.488 ns setup,
                                                              +0.133 ns hold
slice budget, worst top side          n/a                     4.388 ns late (5.1),
                                                              0.094 ns early (0)
cycles per chip, load latency         15.99, 7                15.99, 7
static IR drop                        0.030 %                 0.065 %
power, typical corner                 15.0 mW                 97.3 mW (slices in)
outline                               1008.48 x 642.60 um     2892.48 x 2067.66 um
cells, synthesized                    18,380                  27,264
coverage, lines and branches          99.4 %, 98.3 %          99.4 %, 98.0 %
mutants, all and control              96.7 %, 85 %            83.3 %, 70 %
DRC and LVS                           clean, extra rules in   clean; extra rules in
                                                              run 11
===================================== ======================= =======================

Changes since the RTL freeze sign-off
-------------------------------------

- The flow has an ECO stage after routing. It extracts the routed wires with
  OpenROAD as the sign-off does and repairs setup to 0.3 ns and hold to
  0.1 ns on them (run 10). Sign-off hold at the top went from +0.037 to
  +0.131 ns, and at the slice from +0.058 to +0.139 ns.
- The top's repairs keep its side of every slice input within the slice's
  5.1 ns budget, and a new check measures that budget at each of the four
  slice copies (integration notes).
- The scan chains enter the slices from a top flop instead of a lockup
  latch, which had passed the bit half a period late.
- Flat timing and the hand-off SPEF use the sign-off's corner parasitics
  (maximum RC at the slow corner, minimum at the fast).
- The merged GDS carries no time stamps, so a rebuild gives the same file.
- CI runs the early sign-off of the slice as a test of its own.
- The testbench gained scenarios aimed at the top's surviving mutants
  (run 09); the RTL did not change.

Open items
----------

- The top is not signed off. Its sign-off is open on the mutant bar alone:
  25 of 30 mutants caught against 26. Three attempts at better tests are in
  run 09; no port shows any of the five survivors, whose causes are in
  ``tb/pending`` and in the design review (M1 to M4).
- The top fails its release bars for the same reason (above).
- No check holds the top to the slice's input drive and output load
  assumptions (design review C4); flat timing covers those paths.
- The bench's run list is kept in two files by hand (design review C5).
- Not run: a strict antenna deck on the merged top GDS, metal density, and
  a layout at three MACs per slice.

Rebuilding
----------

From a clean clone, with the tools that ``tools/README.rst`` lists and the
kit in ``$PDK_ROOT``::

    ln -s /var/cache/tinian-build build     # any empty folder
    make signoff                            # both levels, sign-off, checks, hand-off
    make cle_top-drc-full                   # the kit's extra DRC rules on the top

``make signoff`` took 59 minutes on 15 cores for the release.
