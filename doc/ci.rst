Continuous integration
======================

The project's test command is ``make ci``, which CI runs through
``.ci/run`` after installing whatever of make, g++, Perl and Python is
missing (the EDA tools, the kit and the sign-off come with the machine
image). It runs the ten tests below in order, each timed and with its output
in ``build/ci/<test>.log``, and ends with one line ``N passed, M failed``.
It fails when any test fails. A test passes when its command exits 0, which
for the sign-off includes the partial verdict of ``--only`` and ``--early``.
The placed-database checks are in ``flow/check_place.tcl``, and the
equivalence run keeps its job and logs in ``build/cle_slice/equiv/``.
Mutants and coverage run in the three function checks, as ``CI_MUTANTS`` and
``CI_COVERAGE`` set by default, since the benches pass. The faults that the
top configurations list are judged by the sign-off's faults check, which the
``--only`` lists leave out, so they run only in the whole sign-off runs of
``make signoff`` and ``make signoff-m3``. The derivative's layouts, its top's mutants and its
project checks also stay in ``make signoff-m3``.

Every level of both products reads ``rtl/`` and ``tb/`` directly. Release
1.5 takes out the ECO'd top's function check and the ``make eco-sources``
steps ahead of the three-MAC tests, since release 1.3's patches are now in
the sources. That check runs with the ECO at commit 1c1a378 (tag ``v1.4``).

From a fresh clone at the RTL freeze, with six cores a step, ``.ci/run``
took about 14 minutes and ended ``7 passed, 0 failed``; the top's function
check with its mutants was 8 of them. Release 1.3 added the ECO'd top's
function check, and from a fresh clone of its release commit, with an empty
``HOME``, ``.ci/run`` ended ``9 passed, 0 failed``, the new check taking 109
seconds. Release 1.4 added the three-MAC top's bench and the three-MAC
slice's function check with mutants and coverage. From a fresh clone of
commit a762b47 with an empty ``HOME`` on 15 cores, ``.ci/run`` ended ``11
passed, 0 failed`` in 785 seconds, the two new checks taking 80 and 122
seconds. From a fresh clone of the release commit 1c1a378, with an empty
``HOME``, a bare environment and ``CI_CORES=4`` beside the release build, it
ended ``11 passed, 0 failed`` in 652 seconds (run record 17). Release 1.5
has ten tests. From a fresh clone of commit d04c437, with an empty
``HOME``, a bare environment and ``CI_CORES=8``, ``.ci/run`` ended ``10
passed, 0 failed`` in 856 seconds (run record 18). Release 1.6 keeps the ten
tests, and the new bench parts run in each of its steps that runs the bench.
From a fresh clone of commit ac01a69, with an empty ``HOME``, a bare
environment and ``CI_CORES=4`` beside the project's probe builds,
``.ci/run`` ended ``10 passed, 0 failed`` in 1677 seconds (run record
19).

Each level's constraints meet the sign-off's early run in CI: the slice on
its placed DEF, the top on its synthesized netlist, since CI does not place
the top. The slice's early run was seen to fail once on a bad input: given
its placed DEF cut short after 2 MB, it ended ``SIGNOFF FAIL`` with exit 1,
which fails the test.

========================= ================================================ ===================================================
Test                      Command                                          Fails on
========================= ================================================ ===================================================
``lock``                  ``signoff lock``                                 a locked file that differs from its shared copy
``function-cle_top``      ``signoff run signoff/cle_top.toml --only        the design description or a testbench run
                          lock,design,bench``
``function-cle_slice``    the same for ``signoff/cle_slice.toml``          the same, with the slice as the bench's instance
``bench-cle_top_m3``      ``signoff run signoff/cle_top_m3.toml --only     the design description or a testbench run of the
                          lock,design,bench``                              three-MAC top, with ``CLE_MACS_PER_SLICE`` at 3
``function-cle_slice_m3`` the same as ``function-cle_top`` for             the same for the three-MAC slice, with mutants
                          ``signoff/cle_slice_m3.toml``                    and coverage
``flow-cle_slice``        ``make ci-flow``                                 a flow stage through placement, an SDC warning
                                                                           (such as a pattern that matches nothing), an
                                                                           unconstrained endpoint, illegal placement, a
                                                                           macro that is not fixed on the grid inside the
                                                                           core, or an unconnected supply pin or grid
``equiv-cle_slice``       ``make cle_slice-equiv``                         a placed netlist that differs from the RTL with
                                                                           ``scan_en`` at 0 and the scan outputs left out
``early-cle_slice``       ``make cle_slice-place``, then the early         the slice's constraints, port budgets and taps on
                          sign-off of the placed DEF                       the placed DEF
``early-cle_top``         ``make cle_top-synth``, then the early sign-off  the top's constraints
                          of ``build/cle_top/synth/synth.v``
``project-checks``        ``make check-ci``                                the slice's floorplan and scan check, its bad
                                                                           settings, the RTL reset check, the bench run
                                                                           list and its copy, or a missing target
========================= ================================================ ===================================================
