18: three RTL mends, both products laid out anew
================================================

Testing ``cle_top`` at its ports found three defects that both products
share. Two gave wrong symbols and one missed the chip rate. Their mends
change the slice's ports and the top's logic, so every level of both
products was laid out again from the sources, and this run records the
mends, the tests that show them, the new layouts and their sign-off. All
layout ran with eight threads, two levels side by side.

The defects
-----------

Saturated chips wrapped
^^^^^^^^^^^^^^^^^^^^^^^

A chip that the reduction clips to -32768 on both rails descrambles to
+65536 on about half of the scrambling chips (``zI`` when ``ci = cq = -1``,
``zQ`` when ``ci = -1, cq = +1``). ``slice_corr`` held the descrambled value
in 17 bits and sign-extended bit 16 into its 26-bit accumulators, so the
value wrapped to -65536 and added with the wrong sign. The specification
took the same 17-bit bound. The value now has 18 bits and the accumulators
27 (a symbol of 512 such chips reaches 2^25), and the rounding checks bits
26 down to 15 + ``SYM_SHIFT``.

Partial sums survived CODE and enabling
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A channel's sum restarted only after a close, or when a chip passed while
the channel was disabled. ``CODE`` reached only the code generators, so a
sum left in mid-symbol by one filter carried into the first symbol after
``CODE``, after the documented reconfiguration (disable, new factor and
code, enable, ``CODE``) and after a disable and enable with no chip
between. ``cle_chan_gen`` now keeps a restart flag per channel, set by
``CODE`` and while the channel is disabled and cleared by its next chip,
and the sequencer sends it with the chip in a new micro-operation field
(``UOP_RESTART``, bits 113:109, one bit per local channel). The slice starts
a flagged channel's sum from that chip. The micro-operation grew from 109
to 114 bits, and the four slices' input pins at a top from 932 to 952.

A stall between filter operations
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer left the filter mode, and took the ``FIR`` from the queue,
only once the last group's reads and steps had ended, 32 steps after its
reads, and the next ``FIR`` started from the idle mode after that. The step
engine also read the tap set from the operation at the queue head. From
the last group of one operation to the first of the next, 46 cycles passed
against 32 within an operation. The sequencer now takes a ``FIR`` once its
last group has started, each group carries its tap set to the step engine,
and a ``FIR`` with the same ``chip_out`` starts behind it at the group
period. Every other operation still waits for the last read and step, as
the bank-conflict rule for loads and stores requires.

Tests
-----

Seven bench runs were added, each from the interface's rules, and the model
now computes in 18 and 27 bits and restarts sums at ``CODE`` and at
enabling. The model had kept a partial sum across both, as the RTL did, so
no run could see it. On the RTL before the mends (commit 5c4dc37) every new
run fails:

=================== ===================================================== =====================
Run                 First failure at M = 2                                At M = 3, where other
=================== ===================================================== =====================
``saturate``        word 7fff8000, expected 80008000                      the same
``saturate_long``   word 00002000, expected 00000000                      the same
``restart_code``    word 010affb9, expected 011dffe3                      0103ffa1 for 0133003d
``restart_config``  word 0e9a0354, expected feec01ae                      0d63fff5 for ff96007c
``restart_enable``  word 1711fd09, expected 0911fb69                      the same
``chip_rate``       23.000 cycles a chip, expected 16.000                 15.333 for 10.667
``op_boundary``     46 cycles across the operation boundary, expected 32  the same
``workload``        16.02 cycles a chip, target at most 16.00             10.69, within 11
=================== ===================================================== =====================

With the corrected model, ``despread`` at M = 3 fails there too, since its
second ``CODE`` comes one chip after a symbol boundary. On the mended RTL
every run passes at both M.

The workload figure now spans chip 127 to chip 895, 768 chips at the same
place in the group and in the symbol pattern, across the boundary of the
two filter operations. The earlier span from chip 128 to chip 1151 over
1023 started behind the long symbol set that chip 127 closes and ended on
the second chip of a group, and both shortened it, so a stall at the
boundary read under target (15.998 at M = 2 on the released RTL, where
the new span reads 16.02). The bench now holds the figure to at most 16
and 11, in place of 32 / M within 0.1.

The sign-off configurations of both tops list six faults from
``tb/faults/``, each of which the bench must fail: the two ``STATUS`` bit 5
faults of release 1.3 and one that undoes each part of the mends (17-bit
wrap, restart field ignored, ``FIR`` taken after its last step, tap set
read from the queue head).

Build changes
-------------

Release 1.3's ``STATUS`` bit 5 patches were applied to ``rtl/``, ``tb/``
and the interface, and both products are built from ``rtl/`` alone. The
metal ECO of release 1.2's top needs release 1.2's routed database as its
base, which the mended RTL no longer gives, so the level ``cle_top_eco``,
its checksum checks, sign-off, checks and hand-off left the Makefile and
CI. Their rules moved to ``eco/eco.mk``, which nothing includes, and run
with the rest of ``eco/`` at commit 1c1a378 (tag ``v1.4``).

Layout
------

Every stage of the four levels ran again. The slices closed in their first
run: ``cle_slice`` at +0.470 ns setup and +0.091 ns hold, ``cle_slice_m3``
at +0.437 and +0.107 ns (the flow's last timing, slow and fast corner).
The tops needed two fixes, each found by a check on the first layout and
put into the next run with every other fix then known:

- The sign-off's ``electrical`` check failed the new two-MAC top on the
  ``test_mode`` net that feeds five clock gates of the configuration block
  and slice 3: 1.337 ns against the 1.263 ns limit at the slow corner, on 8
  pins in both modes. The net was driven by a ``sg13g2_buf_1`` through
  0.21 pF. Under the functional case analysis the net is constant, so the
  ECO rounds neither counted it nor repaired it, and the router's own count
  showed only three clock-path slews of 0.22 against 0.20 ns, which the
  sign-off passes. The limit count and repair of the ECO rounds now run
  with ``scan_en`` and ``test_mode`` free, with a 10% slew margin. The
  first round then counted 11 violations and left the three clock-path
  ones.
- The project's budget check failed the new three-MAC top on the slices'
  early budget (0 ns at each copy) at ``perm_out_data`` of three slices,
  by up to 0.036 ns at the fast corner. The sign-off's hold and the flat
  timing check passed, since both use the slice's real output delay, which
  the budget does not promise. The permute network's capture registers sit
  close to the slice pins, so these are the top's shortest paths. The top's
  route hook now puts a delay gate (``sg13g2_dlygate4sd1_1``) on each of
  the 128 permute output nets, at both tops.
- The new two-MAC top is also routed against the pin-layer copy of the
  slice abstract, the antenna fix that run 17 made for the derivative
  alone, since its layout is new as well.

==================================== ================= ================= ================= =================
Top                                  ``cle_top``,      ``cle_top``,      ``cle_top_m3``,   ``cle_top_m3``,
                                     first             final             first             final
==================================== ================= ================= ================= =================
setup / hold, sign-off               +0.603 / +0.160   +0.547 / +0.160   +0.578 / +0.160   +0.588 / +0.160
``test_mode`` slew, worst pin        1.337 ns (fail)   passes            passes            passes
permute early budget, least of four  +0.017 ns         +0.127 ns         -0.036 ns (fail)  +0.087 ns
==================================== ================= ================= ================= =================

The budget figures of the first columns come from the second run, which
changed only the slew repair and gave the same sign-off slack as the
first.

Sign-off
--------

Each level ran ``signoff run signoff/LEVEL.toml --record`` once on the
final layouts, the slice before its top and one run at a time, which wrote
``runs/signoff.csv`` (``runs/signoff/v1.5_*.txt``). The first try of the
two-MAC slice failed the ``design`` check alone, with 18 bench runs
against the sign-off's limit of 12, so the seven new runs became the parts
of one run, ``rules``, and every level ran again with the list of 12.

=============================== ==================== ==================== ==================== ====================
Figure                          ``cle_slice``        ``cle_top``          ``cle_slice_m3``     ``cle_top_m3``
=============================== ==================== ==================== ==================== ====================
verdict                         SIGNOFF PASS         SIGNOFF OPEN,        SIGNOFF PASS         SIGNOFF OPEN,
                                                     mutants                                   mutants
setup / hold (ns)               +0.470 / +0.091      +0.547 / +0.160      +0.437 / +0.107      +0.588 / +0.160
cycles per chip, load latency   16.00, 7             16.00, 7             10.67, 7             10.67, 7
die area (um2) and goal         644,039 / 650,000    5,923,189 /          734,317 / 735,000    6,608,136 /
                                                     6,000,000                                 6,650,000
cells, synthesized              18,196               24,928               21,529               24,928
power, typical (mW)             12.66                79.67                15.41                91.30
mutants, all / control          93.3 / 85 %          80.0 / 75 %          90.0 / 90 %          83.3 / 75 %
faults                          none listed          6 of 6 caught        none listed          6 of 6 caught
=============================== ==================== ==================== ==================== ====================

Against release 1.4's build, the two-MAC top lost 0.205 ns of setup
(+0.752 ns for the ECO'd top) and the three-MAC top 0.401 ns (+0.989 ns),
both with the permute delay gates in, and both keep the 0.16 ns of hold
that their ECO hook sets. Power rose by 0.7 mW (two-MAC, 78.9 mW) and fell
by 0.6 mW (three-MAC, 91.9 mW). The tops' mutant draws and survivors are
those of releases 1.3 and 1.4: the new runs catch none of the six (two-MAC)
and five (three-MAC) survivors, which no port shows (``tb/pending``). The
three-MAC slice lies 683 um2 inside its die-area goal, against 5,720 um2
in release 1.4.

Every planted fault failed the bench at both tops. Some fail in an earlier
run than the new parts: the tap set read from the queue head fails the
workload's symbol words, and at the two-MAC top the late ``FIR`` exit fails
the workload's 16.00, while at the three-MAC top it fails the part
``chip_rate`` of ``rules`` (48 cycles between two groups against 32).

Project checks
--------------

``make checks`` of the two-MAC engine ran at commit 879655f, whose bench
list still held the seven new runs one by one, so its probe ran 18 runs
from both starts (36 of 36 passed). ``make m3-checks`` ran as its targets
at commit eb73bae, with ``bench-probe-m3`` at 879655f (24 of 24 passed),
then ``make handoff``, ``make handoff-m3`` and the hand-off check with its
bad input (``runs/signoff/v1.5_checks.txt`` and ``v1.5_m3_checks.txt``).
Every check passed and every bad input failed, after one mend of a bad
input: ``check-spares-share-bad`` removed the spares of groups 0 to 19 of
the new three-MAC slice and still left 1.005% of its logic cells, inside
the 1 to 3% rule, so the check passed it. It now removes groups 0 to 29.

=================================== ======================= =======================
Check                               ``cle_top``             ``cle_top_m3``
=================================== ======================= =======================
flat timing, setup / hold           +0.479 / +0.091 ns      +0.437 / +0.107 ns
farthest bank, setup / fast hold    bank 2, +1.160 /        bank 3, +1.186 /
                                    +0.161 ns               +0.151 ns
slice budget, worst late / early    3.907 / 0.022 ns        4.507 / 0.038 ns
slice port conditions               1.024 ns, 0.233 pF      1.059 ns, 0.232 pF
longest scan chain                  778 flops               850 flops
spares, share / farthest register   2.15 %, 142.8 um        2.40 %, 146.5 um
worst slice input antenna ratio     195.84 of 200           198.33 of 200
=================================== ======================= =======================

The probe faults of ``make bench-probe-bad`` and ``bench-probe-m3-bad``
were put into a copy of the mended RTL, and each still applies, but the
probe was not run on them in this release.

Weaknesses of the new tests
---------------------------

- The accumulators' top bit is needed only by a sum of exactly +2^25, 512
  saturated chips that all agree with the scrambling and channel codes,
  which no stream reaches. ``saturate_long`` comes within about 512 of it,
  so no port-level run sees that bit.
- The symbol clock spreads the chips' arrival, so a group spacing may read
  up to 3 cycles over 32 and still pass. A stall of under 4 cycles would
  pass the per-spacing check, though the average over the run narrows it.
  The workload check reads its printed figure with two decimals.
- The model restarts a sum when a disabled channel is enabled. Rewriting an
  enabled channel's configuration is not tested, since the interface does
  not define it.
- ``rules`` ends at 832 us of simulated time at M = 2, against the
  bench's 1 ms watchdog. A slower design would fail it on the watchdog
  rather than on its cause.

CI
--

``.ci/run`` in a fresh clone of commit d04c437, with an empty ``HOME``, a
bare environment (``env -i`` with ``PATH``, ``HOME``, ``PDK_ROOT`` and
``FLOW_HOME``) and ``CI_CORES=8``, ended ``10 passed, 0 failed`` in 856 s.

Not done
--------

- No clean-clone build of release 1.5 was made, and the release bars
  (``--release``) were not run.
- The kit's extra DRC rules, the strict antenna deck and metal density
  were not run on the new tops.
- ``make bench`` and ``make bench-macs3`` were started on the final bench
  and stopped after 55 minutes of compilation beside the sign-off runs;
  the sign-off's own bench ran every run at both M on the same sources.
- The tops' mutant survivors stay without a bench test (``tb/pending``).
