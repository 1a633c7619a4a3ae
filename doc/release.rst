Tinian-CLE releases
===================

Release 1.6
-----------

Release 1.6 mends one defect that both products shared since release 1.5,
and lays out both tops anew; the slices and their layouts are those of
release 1.5. A ``FIR`` that followed another started its first group while
a release of the one before was still to come, and the group was checked
against the retained start as it stood, so a group that reached before
that release set no window error, and with the stream running the writer
could replace samples that the group read. Run record 19 gives the cause,
the tests and the runs.

Building
^^^^^^^^

As for release 1.5::

    make signoff       # the two-MAC engine: both levels, sign-off, checks, hand-off
    make signoff-m3    # the three-MAC derivative, after make signoff

Release 1.3's metal ECO stays outside the build and runs at commit 1c1a378
(tag ``v1.4``), as in release 1.5.

Contents
^^^^^^^^

As for release 1.5, with ``release: 1.6`` in both ``PRODUCT.txt`` files.
The top views of both products are new, the slice views are release 1.5's.

Changes since release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^^

- Window check. A group's window error check takes the retained start
  that the releases of every group started before it set, those still to
  come included (specification, Window management). The group start, the
  32-cycle period between filter operations and the cycles per chip are
  unchanged.
- Bench. The run ``window`` has three new parts, ``window_order`` with the
  stream stopped and running and ``window_order_delays``. The sign-off of
  both tops plants three more faults in the window check, nine in all,
  each of which the bench must fail.
- Layout. Both tops ran through every stage from the new netlist, with the
  scripts and settings of release 1.5.

Figures
^^^^^^^

From the sign-off runs and project checks of the development build
(run record 19, ``runs/signoff/v1.6_*.txt``); the slices' figures are
their new sign-off runs of the release 1.5 layouts:

===================================== ======================= =======================
Figure                                Two-MAC                 Three-MAC
===================================== ======================= =======================
cycles per chip, load latency         16.00, 7                10.67, 7
setup, slow corner (sign-off)         +0.644 ns top,          +0.573 ns top,
                                      +0.470 ns slice         +0.437 ns slice
hold, fast corner (sign-off)          +0.159 ns top,          +0.160 ns top,
                                      +0.091 ns slice         +0.107 ns slice
flat timing, setup / hold             +0.479 / +0.091 ns      +0.437 / +0.107 ns
farthest bank, load path setup        bank 0, +1.123 ns       bank 6, +0.958 ns
slice budgets, worst late / early     4.232 / 0.042 ns        4.127 / 0.040 ns
die, top                              2880.48 x 2056.32 um    3040.32 x 2173.50 um
die, slice                            1002.24 x 642.60 um     1073.28 x 684.18 um
cells, synthesized slice / top        18,196 / 24,890         21,529 / 25,007
power, typical                        79.5 mW                 91.7 mW
energy per chip                       10.82 nJ                8.33 nJ
scan, longest chain                   778 flops, 31.12 us     850 flops, 34.00 us
worst slice input, antenna ratio      198.93 of 200           199.07 of 200
mutants, top, all / control           80.0 / 75 %             83.3 / 75 %
===================================== ======================= =======================

Verdicts
^^^^^^^^

=================================== ===================================================
Run                                 Verdict
=================================== ===================================================
``signoff run`` ``cle_slice``       SIGNOFF PASS (644,039 um2, goal 650,000)
``signoff run`` ``cle_top``         SIGNOFF OPEN on the mutant bar alone, 24 of 30;
                                    the nine planted faults each fail the bench
``make checks``, ``make handoff``   every check passes, every bad input fails
``signoff run`` ``cle_slice_m3``    SIGNOFF PASS (734,317 um2, goal 735,000)
``signoff run`` ``cle_top_m3``      SIGNOFF OPEN on the mutant bar alone, 25 of 30;
                                    the nine planted faults each fail the bench
``make m3-checks``, hand-off        every check passes, every bad input fails, and
                                    the hand-off check passes
=================================== ===================================================

The sign-off runs took ``--record``, which wrote their figures to
``runs/signoff.csv``. No clean-clone build of this release was made, and
the release bars (``--release``) and the kit's extra DRC rules were not
run on its layouts.

Open items
^^^^^^^^^^

Two-MAC engine:

- ``cle_top`` is not signed off. It ends SIGNOFF OPEN on the mutant bar
  alone, 24 of 30 caught against 26, with the six survivors of releases
  1.2 to 1.5 (``tb/pending``).
- Weaknesses P2, P5, P7, P13, P14, E9, E11 and E12 stand.
- The worst slice input reads 198.93 of the antenna limit of 200, against
  195.84 in release 1.5.

Three-MAC derivative:

- ``cle_top_m3`` is not signed off. It ends SIGNOFF OPEN on the mutant bar
  alone, 25 of 30 caught against 26, with the five survivors of releases
  1.4 and 1.5 (``tb/pending``). Of its five control-draw survivors (75%,
  bar 70%), four have a probe check and one, lane 2's row register loaded
  in every cycle, is equivalent (D10).
- Weaknesses: the slice is 683 um2 inside its die-area goal of 735,000
  um2; the top's spares reach every register within 145.6 um, 4.4 um
  inside the rule; the scan balance within 1% is the project's own rule;
  the worst slice input reads 199.07 of the antenna limit of 200 (D7).

Both products:

- The new tests' weaknesses (run record 19): with the stream running the
  chips of the group with the window error are not checked, and the delay
  sweep places its cases from the chips' arrival at the symbol port, to
  within two core cycles.
- The weaknesses of release 1.5's tests stand (run record 18).
- Not run: metal density, the strict antenna deck, the release bars and
  the kit's extra DRC rules on the new layouts, and a clean-clone build.

Release 1.5
-----------

Release 1.5 mends three defects that both products shared, and lays out
every level of both products anew. A chip that the reduction clipped on
both rails could add to its symbol with the wrong sign, a partial symbol
sum survived ``CODE`` and re-enabling, and 14 cycles were lost between two
filter operations. Run record 18 gives the causes, the tests and the runs.

Building
^^^^^^^^

::

    make signoff       # the two-MAC engine: both levels, sign-off, checks, hand-off
    make signoff-m3    # the three-MAC derivative, after make signoff

Both products are built from ``rtl/`` alone. Release 1.3's metal ECO of
release 1.2's top, with its checksum checks and the level ``cle_top_eco``,
has left the build and CI. Its scripts and patches stay in ``eco/`` and
run at commit 1c1a378 (tag ``v1.4``), and so do the earlier releases'
builds, each from a clean clone of its release commit.

Contents
^^^^^^^^

``build/handoff/`` holds ``cle_slice/`` and ``cle_top/``, and
``build/handoff_m3/`` holds ``cle_slice_m3/`` and ``cle_top_m3/``, each
with GDS, LEF, Liberty and SPEF at three corners, routed netlist, SDC of
both modes, port budgets and spare list, a ``README.txt`` and a
``PRODUCT.txt`` that names the product and release. The two-MAC hand-off no
longer carries an ECO'd top.

Changes since release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^

- Despread. The descrambled value has 18 bits and the channel accumulators
  27, since a chip clipped to -32768 on both rails descrambles to +65536.
- Sum restart. ``CODE`` restarts the sum of every channel, and enabling a
  channel restarts its sum. The channel generator sends a restart flag per
  channel with each chip in a new micro-operation field (``UOP_RESTART``,
  bits 113:109), so the slice has five more input pins.
- Filter schedule. A ``FIR`` leaves the queue once its last group has
  started, and each group keeps its own tap set, so a ``FIR`` that follows
  with the same ``chip_out`` keeps the 32-cycle group period.
- ``STATUS`` bit 5 (release 1.3) is now in the RTL of both products.
- Bench. New parts for each defect in the run ``rules``, a model that
  computes in 18 and 27 bits and restarts sums at ``CODE`` and enabling,
  and the workload figure over chips 127 to 895, held to at most 16 and
  11 cycles a chip. The sign-off of both tops plants six faults, each of
  which the bench must fail.
- Flow. The limit repair of the ECO rounds counts and repairs the
  ``test_mode`` and ``scan_en`` trees too, both tops route against the
  pin-layer copy of the slice abstract, and a delay gate sits on each of
  the slices' permute outputs at the top (run record 18).
- Documents. The interface and the specification settle twelve places where
  a reader had to guess (sum restart, ``SCR_INIT``, window limit, stores,
  FIFO depth, ``op_idle``, ``sym_valid`` in a core reset, unmapped slice
  registers, ``LOAD_LAT``, requests at a core reset, the cycles-per-chip
  target and its definition).

Figures
^^^^^^^

From the sign-off runs and project checks of the development build
(run record 18, ``runs/signoff/v1.5_*.txt``):

===================================== ======================= =======================
Figure                                Two-MAC                 Three-MAC
===================================== ======================= =======================
cycles per chip, load latency         16.00, 7                10.67, 7
setup, slow corner (sign-off)         +0.547 ns top,          +0.588 ns top,
                                      +0.470 ns slice         +0.437 ns slice
hold, fast corner (sign-off)          +0.160 ns top,          +0.160 ns top,
                                      +0.091 ns slice         +0.107 ns slice
flat timing, setup / hold             +0.479 / +0.091 ns      +0.437 / +0.107 ns
farthest bank, load path setup        bank 2, +1.160 ns       bank 3, +1.186 ns
slice budgets, worst late / early     3.907 / 0.022 ns        4.507 / 0.038 ns
die, top                              2880.48 x 2056.32 um    3040.32 x 2173.50 um
die, slice                            1002.24 x 642.60 um     1073.28 x 684.18 um
cells, synthesized slice / top        18,196 / 24,928         21,529 / 24,928
power, typical                        79.7 mW                 91.3 mW
energy per chip                       10.85 nJ                8.29 nJ
scan, longest chain                   778 flops, 31.12 us     850 flops, 34.00 us
worst slice input, antenna ratio      195.84 of 200           198.33 of 200
mutants, top, all / control           80.0 / 75 %             83.3 / 75 %
===================================== ======================= =======================

Verdicts
^^^^^^^^

=================================== ===================================================
Run                                 Verdict
=================================== ===================================================
``signoff run`` ``cle_slice``       SIGNOFF PASS (644,039 um2, goal 650,000)
``signoff run`` ``cle_top``         SIGNOFF OPEN on the mutant bar alone, 24 of 30;
                                    the six planted faults each fail the bench
``make checks``, ``make handoff``   every check passes, every bad input fails
``signoff run`` ``cle_slice_m3``    SIGNOFF PASS (734,317 um2, goal 735,000)
``signoff run`` ``cle_top_m3``      SIGNOFF OPEN on the mutant bar alone, 25 of 30;
                                    the six planted faults each fail the bench
``make m3-checks``, hand-off        every check passes, every bad input fails, and
                                    the hand-off check passes
=================================== ===================================================

The sign-off runs took ``--record``, which wrote their figures to
``runs/signoff.csv``. No clean-clone build of this release was made, and
the release bars (``--release``) and the kit's extra DRC rules were not
run on its layouts.

Open items
^^^^^^^^^^

Two-MAC engine:

- ``cle_top`` is not signed off. It ends SIGNOFF OPEN on the mutant bar
  alone, 24 of 30 caught against 26, with the six survivors of releases
  1.2 and 1.3 (``tb/pending``).
- Weaknesses P2, P5, P7, P13, P14, E9, E11 and E12 stand.

Three-MAC derivative:

- ``cle_top_m3`` is not signed off. It ends SIGNOFF OPEN on the mutant bar
  alone, 25 of 30 caught against 26, with the five survivors of release
  1.4 (``tb/pending``). Of its five control-draw survivors (75%, bar 70%),
  four have a probe check and one, lane 2's row register loaded in every
  cycle, is equivalent (D10).
- Weaknesses: the slice is 683 um2 inside its die-area goal of 735,000
  um2; the top's spares reach every register within 146.5 um, 3.5 um
  inside the rule; the scan balance within 1% is the project's own rule;
  the worst slice input reads 198.33 of the antenna limit of 200 (D7).

Both products:

- Not run: metal density, the strict antenna deck, the release bars and
  the kit's extra DRC rules on the new layouts, and a clean-clone build.

Release 1.4
-----------

Release 1.4 adds a second product of the same design, the three-MAC
derivative, which gives one chip every 11 cycles against 16. It is built
from release 1.3's patched RTL with ``CLE_MACS_PER_SLICE`` at 3, as the
levels ``cle_slice_m3`` and ``cle_top_m3``, with limits of their own. The
two-MAC engine stays as released: release 1.2's levels and release 1.3's
ECO'd top are rebuilt byte for byte. Run record 16 gives the derivative's
first full pass, run record 17 its closure and the release build, and the
design review findings D1 to D10 the plan and what the closure found.

Building
^^^^^^^^

::

    make signoff       # the two-MAC engine, as for release 1.3
    make signoff-m3    # the three-MAC derivative

``make signoff-m3`` takes ``cle_slice_m3`` and then ``cle_top_m3`` to GDS
and their views, runs the sign-off of each, the project's checks of the
derivative (``make m3-checks``), writes the hand-off to
``build/handoff_m3/`` and checks that it holds the derivative's views alone.
That check compares each view with the two-MAC engine's, so ``make
signoff`` runs first.

Contents
^^^^^^^^

``build/handoff_m3/`` holds ``cle_slice_m3/`` and ``cle_top_m3/``, with the
views that the two-MAC hand-off gives (GDS, LEF, Liberty at three corners,
routed netlist, SPEF at three corners, SDC of both modes, port budgets and
spare list), the top's floorplan note, ``README.txt`` and ``PRODUCT.txt``.
Both products name their modules, LEF macros and GDS structures
``cle_top`` and ``cle_slice``, so a chip library holds the views of one
product only (integration notes, Three-MAC derivative).

Changes since release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^

- Design. The same RTL and bench with ``CLE_MACS_PER_SLICE`` at 3: a third
  MAC, accumulator and hold register in each slice, and the sequencer's
  group of three chips (specification, Sizing). No RTL change.
- Limits. The derivative's configurations include limits files of their
  own, with goals of at most 11 cycles a chip, a load latency of 7, and die
  areas of at most 735,000 um2 (slice) and 6,650,000 um2 (top), from its
  first pass's outlines (D1).
- Flow. A level may borrow another level's hooks and add its own, and take
  a block from a build folder of another name. The derivative's top routes
  against a copy of the slice abstract with every gate area on its pin's
  layer, in the route stage and every ECO round (run 17, D6). Scan chains
  of the derivative hold at most 900 flops (D2).
- Checks. ``make m3-checks`` runs every project check on the derivative. New
  checks: the antenna ratios of every slice input net of all three tops
  (``TOP-check-antennas``, D6, D7), the names of the two products
  (``check-names``, D8), the derivative's hand-off (``check-handoff-m3``,
  D9), and five probe checks behind the top's control-draw survivors (D10),
  each with a bad input that fails it.
- CI. The three-MAC top's bench and the three-MAC slice's function check
  (D5).

Figures
^^^^^^^

From the sign-off runs and project checks of the release build
(``runs/signoff/v1.4.txt``), which equal those of the development build of
run record 17; the two-MAC engine's equal release 1.3's:

===================================== ======================= =======================
Figure                                Two-MAC (1.3)           Three-MAC (1.4)
===================================== ======================= =======================
cycles per chip, load latency         15.99, 7                10.65, 7
setup, slow corner (sign-off)         +0.752 ns top,          +0.989 ns top,
                                      +0.483 ns slice         +0.355 ns slice
hold, fast corner (sign-off)          +0.155 ns top,          +0.160 ns top,
                                      +0.103 ns slice         +0.099 ns slice
flat timing, setup / hold             +0.482 / +0.103 ns      +0.354 / +0.099 ns
farthest bank, load path setup        bank 4, +1.312 ns       bank 2, +1.243 ns
slice budgets, worst late / early     4.199 / 0.020 ns        3.821 / 0.029 ns
die, top                              2882.88 x 2060.10 um    3035.04 x 2169.72 um
die, slice                            1004.16 x 638.82 um     1071.84 x 680.40 um
cells, synthesized slice / top        18,146 / 24,762         21,370 / 24,845
power, typical                        78.9 mW                 91.9 mW
energy per chip                       10.74 nJ                8.33 nJ
scan, longest chain                   772 flops, 30.88 us     844 flops, 33.76 us
worst slice input, antenna ratio      198.71 of 200           198.79 of 200
mutants, top, all / control           80.0 / 75 %             83.3 / 75 %
===================================== ======================= =======================

Open items
^^^^^^^^^^

Two-MAC engine (releases 1.2 and 1.3):

- ``cle_top`` and ``cle_top_eco`` are not signed off. Both end SIGNOFF OPEN
  on the mutant bar alone, 24 of 30 caught against 26 (``tb/pending``).
- Weaknesses P2, P5, P7, P13, P14, E9, E11 and E12 stand, as does the
  reach of the ECO'd top's spares (167 registers beyond 150 um).
- Both tops' slice inputs pass the antenna check in both readings by 0.6%
  (198.71 against 200, D7). They stay as released.

Three-MAC derivative (release 1.4):

- ``cle_top_m3`` is not signed off. It ends SIGNOFF OPEN on the mutant bar
  alone, 25 of 30 caught against 26. The five survivors are the ECO'd top's
  and have the same causes (``tb/pending``).
- Of the top's five control-draw survivors (draw passed at 75%, bar 70%),
  four have a probe check that fails on the fault put in by hand. Mutant 97
  has no test, since it is equivalent in every mode (D10).
- Weaknesses: the top's spares reach every register within 148.3 um, 1.7 um
  inside the rule; the scan balance within 1% is the project's own rule; the
  slice inputs pass the antenna check by 0.6% (D7).
- Not run: metal density on either product. A strict copy of the kit's
  antenna deck reported nothing on the three-MAC top's GDS and was not run
  on the two-MAC tops (run 17).

Verdicts
^^^^^^^^

One build of both products ran in a clean clone of the release commit
1c1a378 (tag ``v1.4``) with an empty build folder (``runs/signoff/v1.4.txt``,
run record 17):

================================ ===================================================
Run                              Verdict
================================ ===================================================
``make signoff``                 exit 0. ``cle_slice`` SIGNOFF PASS; ``cle_top`` and
                                 ``cle_top_eco`` SIGNOFF OPEN on the mutant bar
                                 alone; their DEF and GDS equal releases 1.2 and
                                 1.3; every project check passes
``make signoff-m3``              exit 0. ``cle_slice_m3`` SIGNOFF PASS (729,280 um2,
                                 goal 735,000); ``cle_top_m3`` SIGNOFF OPEN on the
                                 mutant bar alone (6,585,187 um2, goal 6,650,000);
                                 ``make m3-checks`` and the hand-off check pass
release bar, ``cle_slice_m3``    SIGNOFF PASS
release bar, ``cle_top_m3``      SIGNOFF FAIL on the mutant bar alone, which the
                                 release bars do not leave open
``make cle_top_m3-drc-full``     ``drc`` PASS, the kit's main and extra rules
================================ ===================================================

Its layouts and figures equal those of the development build of run
record 17. CI (``.ci/run``) in a fresh clone of the release commit with an
empty ``HOME`` ended ``11 passed, 0 failed`` in 652 s.

Release 1.3
-----------

Release 1.3 is release 1.2 with one new status bit in the top, ``STATUS``
bit 5 (symbol word discarded), made after the masks from the top's spare
cells in metal and vias alone. The slice, the top's base layers and every
layer from Via4 up are those of release 1.2, and only wiring in Metal1 to
Metal4 and its vias changes. The specification (Changes after the base
layers) gives the change and its method, run record 15 the build, the
design review findings E1 to E10, and the integration notes the masks to
reissue.

The base is release 1.2, commit 3c0aac3. The RTL, bench, interface and
scripts that build release 1.2 are frozen in this checkout, so the flow
still builds release 1.2's database, which is the ECO's base. Every RTL,
model, bench or interface change of release 1.3 is a patch in ``eco/``,
which the build applies to a copy of the sources in
``build/cle_top_eco/src/``. The interface specification of release 1.3 is
that patched copy.

Building
^^^^^^^^

::

    make cle_top_eco-finish     # release 1.2's levels, their checksums, the ECO, GDS
    make eco-signoff            # synthesis of the patched copy, sign-off of the ECO'd top

``make cle_top_eco-finish`` builds both levels of release 1.2 first and
stops unless their routed DEF and GDS carry the checksums of release 1.2's
record (``runs/signoff/v1.2.txt``). It then runs the ECO stage on the
routed top and merges the GDS. ``make eco-signoff`` synthesizes the
patched copy, whose netlist the equivalence check reads, and runs the
sign-off with ``signoff/cle_top_eco.toml``. That configuration takes the
top's limits, the patched RTL and bench, a frozen check of the base
layers, ports, pins, outline, clock tree and every layer from Via4 up
against release 1.2's routed top, and goals of no cell added, removed,
moved or resized. ``make signoff`` runs both after the two sign-offs of
release 1.2, then the project's checks, those of the ECO'd top included,
and the hand-off.

Contents
^^^^^^^^

``make handoff`` writes both tops beside the slice:

================================ ==================================================
Folder                           Contents
================================ ==================================================
``build/handoff/cle_top/``       release 1.2's top as built, every view of release
                                 1.2
``build/handoff/cle_top_eco/``   release 1.3's top: GDS, LEF, routed netlist, SPEF
                                 of the three corners, SDC of both modes and the
                                 spare list, which marks each spare used or free
``build/handoff/cle_slice/``     the slice, the same under both tops
================================ ==================================================

Both tops are the design ``cle_top``. The ECO'd top has no Liberty view or
budget table of its own, since its ports and constraints are release
1.2's.

Changes since release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^

- Function. ``STATUS`` bit 5 is set in every core cycle in which the
  symbol FIFO's write side refuses an offered word, is cleared by writing
  1, and is reset by the core reset alone. It is set from the write side's
  live state, not from bit 4, which misses the cycle in which a clear
  request from the read side arrives (design review E3).
- Layout. 11 spare cells of groups 37, 47, 66 and 69 carry the change, and
  33 nets change, 11 of them new. No cell was added, removed, moved or
  resized, and no other net's wiring changed (E6). The new register takes
  a ``clk_core`` leaf with room for a sink and a place in scan chain 2
  (E2).
- Flow. The ECO stage checks its base's checksums, finds the base signals
  by query, routes the changed nets in attempts with every other net near
  them held, splices their wiring into the edited layout, and checks and
  times the result at each corner and mode (E1, E6 to E8).
- Checks. The spare check holds used spares to the ECO's list and free ones
  to the base's rules, and reports the distance to a complete group
  instead of holding it (E4). The scan check holds every chain to release
  1.2's with only the new register added (run record 15).
- Hand-off. Both tops, each in a folder of its own (integration notes,
  Release 1.3 metal ECO).

Figures
^^^^^^^

From the flow's extraction and timing of the base and of the ECO'd top,
the frozen check and the project's checks on the build of run record 15:

===================================== ======================= =======================
Figure                                release 1.2 top         release 1.3 top
===================================== ======================= =======================
setup slack, slow corner              +0.801 ns               +0.750 ns (sign-off
                                                              +0.752 ns)
hold slack, fast corner               +0.155 ns               +0.155 ns
setup slack, shift mode, slow corner  +2.921 ns               +2.921 ns
flat timing, top with its slices      +0.482 ns setup,        +0.482 ns setup,
                                      +0.103 ns hold          +0.103 ns hold
cells added, removed, moved, resized  n/a                     0
nets changed                          n/a                     33 (11 new)
masks changed                         n/a                     Metal1 to Metal4,
                                                              Via1 to Via3
spare cells in use                    none                    11, in 4 groups
complete spare groups                 74                      70
scan chain 2                          771 flops               772 flops
===================================== ======================= =======================

Open items
^^^^^^^^^^

- Release 1.2's open items stand, since release 1.3 keeps its base layers
  and, outside the patch, its RTL. In release 1.2 the top's mutant bar was
  missed (24 of 30 against 26), and P2, P5, P13 and P14 stay open
  weaknesses.
- The setup loss on the symbol FIFO's merge path through the tapped lane 2
  net, +0.801 to +0.750 ns, is accepted (E9).
- After the ECO the distance from a register to a complete spare group is
  reported and no longer held to 150 um. Run record 15 gives the reach
  that remains.
- Not run on the ECO'd top: a strict antenna deck and metal density. The
  kit's extra DRC rules pass on its GDS (``make cle_top_eco-drc-full``,
  ``runs/signoff/drc_full_eco.txt``).

Verdicts
^^^^^^^^

The release commit is 9723d45, tagged ``v1.3`` where the repository keeps
tags. ``make signoff`` in a clean clone of it, with an empty build folder,
took 83 minutes (``runs/signoff/v1.3.txt``; per-check lines in
``runs/signoff/cle_slice.txt``, ``cle_top.txt``, ``cle_top_eco.txt`` and
``checks.txt``, and the release bars of the same build in
``release.txt``). The base's routed DEF and GDS of both levels equal
release 1.2's byte for byte, and the ECO'd top's equal the ECO build's of
run record 15. Its sign-off figures are those in ``runs/signoff.csv``.

=============== ====================================== ===========================
Level           ``signoff run``                        ``--release``
=============== ====================================== ===========================
``cle_slice``   SIGNOFF PASS, 30 checks                SIGNOFF PASS
``cle_top``     SIGNOFF OPEN, 30 pass, open on mutants not run again (release 1.2:
                                                       SIGNOFF FAIL on mutants)
``cle_top_eco`` SIGNOFF OPEN, 32 pass, open on mutants SIGNOFF FAIL on mutants,
                                                       32 pass
=============== ====================================== ===========================

Every project check passed in the same run, those of the ECO'd top
included, and each bad-input check failed as it must.

Rebuilding release 1.2
^^^^^^^^^^^^^^^^^^^^^^

At releases 1.3 and 1.4, release 1.2 needed no checkout of its own.
``make signoff`` there built its two levels unchanged as the base of the ECO, ran
their sign-offs first and wrote their views to ``build/handoff/cle_top/``
and ``build/handoff/cle_slice/``, and ``make cle_top_eco-base`` stopped unless
their routed DEF and GDS carried release 1.2's four checksums. Release 1.2
alone is rebuilt from a clean clone by ``git checkout 3c0aac3`` and ``make
signoff``, as its clean-clone record shows.

Release 1.2
-----------

Release 1.2 is release 1.1 made ready for a metal-only fix. Both levels
carry groups of spare cells in their base layers, and the flow's final
timing is the sign-off's. The RTL is that of release 1.1. The bench takes
core resets in a run of permutes, and a probe bench checks five of the top's
six mutant survivors inside the design. Run record 13 gives the spare plan
as built and the hold work, run record 14 the tests.

The release commit is 3c0aac3, tagged ``v1.2`` where the repository keeps
tags. ``make signoff`` in a clean clone of it, with an empty build folder,
took 69 minutes and gave the verdicts and figures below
(``runs/signoff/v1.2.txt``; per-check lines in
``runs/signoff/v1.2_cle_slice.txt``, ``v1.2_cle_top.txt`` and
``v1.2_checks.txt``, and the release bars of the same build in
``v1.2_release.txt``). Its sign-off figures are those in ``runs/signoff.csv``.
The routed layouts are the base layers of the next release's ECO:

==================================== ================================================================
File of the release build            SHA-256
==================================== ================================================================
``build/cle_slice/final/final.def``  d5806fe482b146c78b5c42763a21657a71421c33945edb82d8d8b33d96a0e7df
``build/cle_slice/final/final.gds``  935f1e57d0b114b56a006591268bff30814e5319d6ecfaf6e77976e5643c8b1b
``build/cle_top/final/final.def``    f6f281c7fa154b276d2013cf8afab138b4cbc85bd4408de0f9b4a8ba616772bd
``build/cle_top/final/final.gds``    eb7b159bcdb1aa4426b7e9c4d6d75aeb7af7c98b4c386eee490c0ccc31fee9de
==================================== ================================================================

They rebuild byte for byte from the release commit at eight layout threads
(``LAYOUT_THREADS``, the default): the clean-clone run gave these four
checksums.

Verdicts
^^^^^^^^

====================================== ===================== =====================
Run                                    ``cle_slice``         ``cle_top``
====================================== ===================== =====================
``signoff run`` (``make signoff``)     SIGNOFF PASS,         SIGNOFF OPEN, 30
                                       30 checks             checks pass, mutants
                                                             open
``signoff run --release``              SIGNOFF PASS,         SIGNOFF FAIL, 30
                                       30 checks             checks pass, mutants
                                                             failed
``make cle_top-drc-full``              n/a                   drc PASS, main and
                                                             extra rules
====================================== ===================== =====================

The slice is signed off. The top is not: its mutant check caught 24 of 30
against 26, and its pending row keeps the run open; the release bars, which
admit no pending row, fail on it. The power goal of the top passes at
78.9 mW.

Changes since release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

- Spare cells. Groups of 13 cells (two inverters, NAND2, NOR2, AOI21,
  OAI21, XOR2, XNOR2, MUX2, a x4 buffer, two reset scan registers and the
  wrapper's clock gate), tied low and with open outputs, within 150 um of
  every register: 33 groups in the slice and 74 at the top. Each level's
  list is delivered with it (specification, Spare cells; design review
  P8).
- Hold. The layout tool's hold repair no longer pads ends that meet the
  margin, and the top's SRAM leaf buffers are fed one level further up the
  tree. The top holds 1,520 delay cells (2,449 in 1.1) for +0.155 ns of
  hold (+0.016 ns), the slice 29 (104) (P9, P10).
- Correlation. The ECO stage repairs in rounds, each on an extraction of
  the layout that the round before it left, and the flow's final timing
  reads the wires before the constraints, one corner and mode a session.
  Its figures equal the sign-off's to within 7 ps, but for the slice's
  shift-mode output paths, 77 ps apart with 26 ns of slack: the layout
  tool takes an output budget's reference clock early-derated with a
  reconvergence credit, the sign-off's timer at its late arrival (P6,
  P13, run 13).
- Tests. ``+test=reset_core`` lands core resets in a run of permutes, and
  ``make bench-probe`` checks the rules behind mutants 14 to 24 inside the
  design (run 14, P3, P7).
- Records. The release 1.0 sign-off lines are kept as
  ``runs/signoff/v1.0_*.txt``, and no record prints a machine path (P12).

Figures
^^^^^^^

From the sign-off of each level and the project's checks in the
clean-clone run of the release commit, which repeated the release build's
figures (run record 13 compares them with release 1.1):

===================================== ======================= =======================
Figure                                ``cle_slice``           ``cle_top``
===================================== ======================= =======================
power, typical corner, workload       12.6 mW                 78.9 mW (slices in)
setup slack, slow corner              +0.483 ns               +0.802 ns
hold slack, fast corner               +0.103 ns               +0.155 ns
hold delay cells                      29                      1,520
spare groups, cells, ties             33, 429, 165            74, 962, 370
largest register to group distance    129.8 um                137.9 um
flat timing, top with its slices      n/a                     +0.482 ns setup,
                                                              +0.103 ns hold
slice budget, worst top side          n/a                     4.199 ns late (5.1),
                                                              0.020 ns early (0)
slice port conditions                 n/a                     1.027 ns (1.263),
                                                              0.248 pF (0.30)
cycles per chip, load latency         15.99, 7                15.99, 7
static IR drop                        0.028 %                 0.040 %
outline                               1004.16 x 638.82 um     2882.88 x 2060.10 um
cells, synthesized                    18,146                  24,773
coverage, lines and branches          99.4 %, 98.2 %          99.4 %, 98.0 %
mutants, all and control              93.3 %, 85 %            80.0 %, 75 %
DRC and LVS                           clean, extra rules in   clean, main rules;
                                                              extra rules in a run
                                                              of their own
===================================== ======================= =======================

Open items
^^^^^^^^^^

- The top is not signed off: its mutant bar is missed (24 of 30 against
  26). The probe's tests cannot count in the mutant check (P7).
- The mutant check can no longer try survivors for equivalence (P2), and
  ``test_mode`` and ``scan_en`` at the slice pins are held by the top's
  own transition limit alone (P5).
- The least early margin of a slice input at the top is 0.020 ns, against
  0.039 ns in release 1.1.
- The flow times the slice's outputs 77 to 90 ps tighter than the
  sign-off does (P13), on the safe side.
- The kit's single-port SRAM layouts draw 128 Metal1 pin shapes off the
  5 nm grid; a chip DRC that flattens them marks them (P14, run 13).
- Not run on the release 1.2 layouts: a strict antenna deck, metal
  density, a layout at three MACs per slice, and a trial of a metal-only
  fix with the spares.

Rebuilding releases 1.1 and 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 is commit eb96b4e (tag ``v1.1`` where the repository keeps
tags), with the record of its clean-clone run in commit 442ddb8; release
1.0 is commit 9e1b847, with its records in commit 16a99d5. Either is
rebuilt from a clean clone by ``git checkout`` of its commit and ``make
signoff``, which rebuilds both levels from that commit's sources and gives
its verdicts and figures. The runs took 46 minutes (1.1) and 48 to 59
minutes (1.0) on this machine.

Release 1.1
-----------

Release 1.1 is release 1.0 with less power. The block draws 78.7 mW at the
typical corner on the sustained workload, against 97.3 mW in release 1.0
and a target of at most 87.5 mW. Clock gates take the place of the hold
multiplexers of the registers that hold their value, the clock trees drive
their sinks with smaller buffers, and both levels have transition and load
limits. The slice is now timed under the conditions that it meets in place.
Run record 12 gives each change with its gain.

The release commit is eb96b4e, tagged ``v1.1``. ``make signoff`` in a clean
clone of it, with an empty build folder, took 46 minutes and gave the
verdicts and figures below, the same GDS byte for byte as the build whose
figures are in ``runs/signoff.csv`` (``runs/signoff/v1.1.txt``). A first
clean-clone run, of commit 94cfca7, passed both sign-offs and every
project check but stopped at the hand-off, whose port budget table did not
yet read the new limit commands; commit babb532 fixed the table.

Verdicts
^^^^^^^^

====================================== ===================== =====================
Run                                    ``cle_slice``         ``cle_top``
====================================== ===================== =====================
``signoff run`` (``make signoff``)     SIGNOFF PASS,         SIGNOFF OPEN, 30
                                       30 checks             checks pass, mutants
                                                             open
====================================== ===================== =====================

The slice is signed off. The top is not: its mutant check caught 24 of 30
mutants on the gated RTL against 26, and its pending row keeps the run
open. The power goal of the top passes. The release bars (``--release``)
were not run for 1.1; with a pending row the top fails them, as in 1.0.

Changes since release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

- RTL. 71 clock gates at the top (sequencer, configuration registers,
  operation FIFO, sample writer) and 23 in each slice (slice control and
  correlator) take the place of hold multiplexers, each opened by its
  register group's load condition, in reset where the group has one, and
  under ``test_mode``. Three input words of the slice control load only on
  their valids. No port changed its behaviour, and the locked testbench
  passes as it stands. The specification's power section lists every group.
- Clock trees. An ``sg13g2_buf_2`` drives each cluster of sinks, and the
  trees use cells of sizes 2 to 8.
- Limits. Both levels hold data nets to 1.263 ns and clock nets to 0.20 ns
  at the slow corner, and the ECO stage repairs any limit that the routed
  wires break. The slice is timed with its inputs driven by ``sg13g2_buf_1``
  through 0.17 pF and 0.30 pF on its outputs, and the top holds every slice
  pin to those conditions. The budget check judges them at each copy
  (design review C4, P1).
- The bench's run list is kept once, in ``design.json`` (design review C5).

Figures
^^^^^^^

From the sign-off of each level in the release 1.1 build and the project's
checks on the same build (run record 12 compares them with release 1.0):

===================================== ======================= =======================
Figure                                ``cle_slice``           ``cle_top``
===================================== ======================= =======================
power, typical corner, workload       12.5 mW                 78.7 mW (slices in)
setup slack, slow corner              +0.387 ns               +0.674 ns
hold slack, fast corner               +0.140 ns               +0.016 ns
flat timing, top with its slices      n/a                     +0.385 ns setup,
                                                              +0.016 ns hold
slice budget, worst top side          n/a                     4.280 ns late (5.1),
                                                              0.039 ns early (0)
slice port conditions                 n/a                     1.096 ns (1.263),
                                                              0.294 pF (0.30)
cycles per chip, load latency         15.99, 7                15.99, 7
static IR drop                        0.027 %                 0.044 %
outline                               1004.16 x 638.82 um     2882.88 x 2060.10 um
cells, synthesized                    18,146                  24,710
coverage, lines and branches          99.4 %, 98.2 %          99.4 %, 98.0 %
mutants, all and control              93.3 %, 85 %            80.0 %, 75 %
DRC and LVS                           clean, extra rules in   clean, main rules
===================================== ======================= =======================

Open items
^^^^^^^^^^

- The top is not signed off: its mutant bar is missed (24 of 30 against
  26). The survivors' causes are in ``tb/pending`` and in the design
  review (M1 to M4, P3). The locked bench took no new test.
- Hold at the top is +0.016 ns, from +0.131 ns in release 1.0 (design
  review P6, run record 12).
- The mutant check can no longer try survivors for equivalence (P2), one
  slice output is within 6 fF of its load limit after the ECO's reroute
  (P4), and ``test_mode`` and ``scan_en`` at the slice pins are held by the
  top's own transition limit alone (P5).
- Not run on the release 1.1 layouts: the kit's extra DRC rules on the top,
  a strict antenna deck, metal density, and a layout at three MACs per
  slice.

Rebuilding release 1.0
^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 is commit 9e1b847 (tag ``v1.0`` where the repository keeps
tags), and its records of the release build are in commit 16a99d5. It is
rebuilt from a clean clone of that commit by ``git checkout 9e1b847`` and
``make signoff``, which rebuilds both levels from its sources and gives the
1.0 verdicts and figures. The run took 48 to 59 minutes on this machine.

Release 1.0
-----------

Release 1.0 hands the Tinian-CLE block to chip integration: the top level
``cle_top`` with its four placed copies of the lane slice ``cle_slice``, as
GDS, LEF, Liberty, routed netlist, SPEF and SDC of both levels, with the
slice's port budgets. The RTL is the one frozen at commit 508f1d7.

The release commit is 9e1b847, tagged ``v1.0``. Its layouts, figures and
hand-off views come from ``make signoff`` run once in a clean clone of
commit be853c7, which rebuilt both levels to GDS, ran the sign-off of each,
every project check and the hand-off in 59 minutes. The commits after
be853c7 add the records of that run, the release-bar runs and documents
alone; no input of the build changed.

Verdicts
^^^^^^^^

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
^^^^^^^^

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
``LEVEL.spares.csv``        spare cells: instance, cell, x and y of the
                            origin in um, group (release 1.2 on)
=========================== ================================================

What each view is made by and checked with, and what the chip must provide
(clocks, resets, keep-out, supply straps, port budgets, scan modes), is in
the integration notes.

Figures
^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^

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
^^^^^^^^^^

From a clean clone, with the tools that ``tools/README.rst`` lists and the
kit in ``$PDK_ROOT``::

    ln -s /var/cache/tinian-build build     # any empty folder
    make signoff                            # both levels, sign-off, checks, hand-off
    make cle_top-drc-full                   # the kit's extra DRC rules on the top

``make signoff`` took 59 minutes on 15 cores for the release.
