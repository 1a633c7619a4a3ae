19: the window error check behind a releasing filter, both tops laid out anew
=============================================================================

Release 1.5 lets a ``FIR`` leave the queue once its last group has started,
so the next ``FIR`` starts its first group 32 cycles later. A group's
release of the retained start takes effect ten cycles after its last read,
about 42 cycles after the group starts, so the next group starts while the
release of the group before it is still to come. The group-start check
compared the group's oldest chip ``n - 31`` with the retained start as it
stood. Within one operation that is harmless, since each group's oldest
chip is the retained start that the group before sets. Across two
operations it is not: a group of a later operation that reached before a
release still to come set no window error, and with the stream running the
writer could replace samples that the group still read.

This run records the mend, its tests, the new layout of both tops and
their sign-off. The slices' RTL and layouts did not change. All layout ran
with eight threads, both tops side by side.

The case
--------

The window is full (C = 2048, R = 0). A is a ``FIR`` with n0 = 31, two
groups and rel = 1, so its last group sets R = 2M. B follows it back to
back with n0 = 31 + M, one group and rel = 0, so its oldest chip M lies
before R = 2M, and ``STATUS`` bit 2 must be set. On the RTL of release 1.5,
B's group started at the group period behind A's last, was checked against
the R that A's first group had set (M), and set no error.

The mend
--------

``cle_sequencer`` checks a group against the value of the last group
started with rel = 1 whose release is still to come: the group in its
reads, or else the group whose release waits for its reads to return, or
else the retained start. At a group start at most one of these two is in
flight: a group starts at the last read cycle of the one before it or
later, and a release waits ten cycles, so the release of the group before
the one in its reads has always taken effect by then. The release value
register takes the same sum as the check. The group start itself, the
schedule and the writer are unchanged.

Tests
-----

The run ``window`` has three new parts, from the interface's Filter rule
that operations take effect in order. The model was not changed: it
already applies each group's release in operation order, so it expected
the error that the RTL missed.

- ``window_order``, stream stopped: the case above; bit 2 must follow the
  model, and every chip must match it.
- ``window_order``, stream running: the same, with the sample port offering
  words throughout, so the writer takes the words that A's last release
  frees while B reads. B's chips may take any value (the group runs with
  the error set); every other chip must match.
- ``window_order_delays``: B offered later and later behind A, with A
  releasing and with A not releasing, so that B starts at the group period,
  while A's last release waits, and after it has taken effect. The spacing
  of the groups' first chips at the symbol port shows where B started, and
  the part fails unless each of the three places was reached.

Three faults from ``tb/faults/`` joined the six of release 1.5 in both
tops' sign-off configurations:

============================= ============================================== =================================================
Fault                         What it undoes                                 First failure (``cle_top`` sign-off)
============================= ============================================== =================================================
``window_check_stale``        the check of release 1.5 (R as it stands)      ``window_order``, stream stopped: ``STATUS`` 0001,
                                                                             expected 0005; stream running: 0003 for 0007
``window_check_no_pending``   the release that waits for its reads           ``window_order_delays``: 0001, expected bit 2
``window_check_any_read``     rel of the group in its reads                  ``window_order_delays``, A not releasing: 0005,
                                                                             expected bit 2 clear
============================= ============================================== =================================================

With the check of release 1.5 (``window_check_stale``), the stopped
stream reads ``STATUS`` 0001 and the running stream 0003, bit 2 clear in
both, and in the running case 2 of B's 2 chips (3 of 3 at M = 3) differ
from the chips of the samples that the window held when B was queued: the
writer had overwritten a word that B read. On the mended RTL all three
parts pass at both M, and the same 2 of 2 and 3 of 3 chips differ, now
behind a set error bit. ``window_order_delays`` reached all three places
with A releasing and not, up to a delay of 76 cycles, at both M. The run
``window`` ends at 600 us of simulated time at M = 2, against the bench's
1 ms watchdog.

Layout
------

Synthesis and every stage of both tops ran again from the new netlist, with
the scripts and settings of run 18; nothing in the flow changed. Both
routed with no overflow, no router violation and no antenna violation after
the router's jumpers, and the ECO rounds ended as follows (the flow's final
timing, slow corner setup and fast corner hold):

===================== ======================= =======================
Round                 ``cle_top``             ``cle_top_m3``
===================== ======================= =======================
1                     +0.590 / +0.046 ns,     +0.568 / +0.046 ns
                      1 limit violation
2                     +0.586 / -0.029 ns      +0.575 / +0.147 ns
3                     +0.585 / +0.160 ns      +0.574 / +0.160 ns
4 (final)             +0.644 / +0.159 ns      +0.574 / +0.160 ns
design area           4,038,896 um2           4,396,635 um2
===================== ======================= =======================

Sign-off
--------

Each level ran ``signoff run signoff/LEVEL.toml --record`` once, one run
at a time and the slice before its top, which wrote ``runs/signoff.csv``
(``runs/signoff/v1.6_*.txt``). The slices ran again on their release 1.5
layouts, since their bench is the whole design's and its sources changed:
a first run of the two-MAC top ended ``SIGNOFF FAIL`` on ``levels`` alone,
as the slice's verdict predated the new sequencer, and was not used.

=============================== ==================== ==================== ==================== ====================
Figure                          ``cle_slice``        ``cle_top``          ``cle_slice_m3``     ``cle_top_m3``
=============================== ==================== ==================== ==================== ====================
verdict                         SIGNOFF PASS         SIGNOFF OPEN,        SIGNOFF PASS         SIGNOFF OPEN,
                                                     mutants                                   mutants
setup / hold (ns)               +0.470 / +0.091      +0.644 / +0.159      +0.437 / +0.107      +0.573 / +0.160
cycles per chip, load latency   16.00, 7             16.00, 7             10.67, 7             10.67, 7
die area (um2) and goal         644,039 / 650,000    5,923,189 /          734,317 / 735,000    6,608,136 /
                                                     6,000,000                                 6,650,000
cells, synthesized              18,196               24,890               21,529               25,007
power, typical (mW)             12.66                79.49                15.41                91.74
static IR drop, worst rail      0.032 %              0.107 %              0.028 %              0.046 %
mutants, all / control          93.3 / 85 %          80.0 / 75 %          90.0 / 90 %          83.3 / 75 %
faults                          none listed          9 of 9 caught        none listed          9 of 9 caught
=============================== ==================== ==================== ==================== ====================

Against release 1.5, the two-MAC top gained 0.097 ns of setup and the
three-MAC top lost 0.015 ns; hold stays at the 0.16 ns that the ECO hook
sets. Power fell by 0.18 mW at the two-MAC top and rose by 0.44 mW at the
three-MAC top. The two-MAC top's worst static IR drop, 1.28 mV on ``VDD``
at an input buffer by the west edge, doubled from 0.051 % and stays far
inside 1.5 %. The mutant draws and survivors of both tops are those of
release 1.5 (``tb/pending``), and the slices' figures are those of release
1.5.

The sign-off names one failing run for each fault. At the three-MAC top it
names ``window`` for the late ``FIR`` exit of release 1.5, whose
``window_order_delays`` reaches no group period, and ``despread`` for the
ignored restart field.

Project checks
--------------

``make checks`` of the two-MAC engine ran on the files of commit 1e67824,
with its probe over the 12 runs from both starts (24 of 24 passed). The
targets of ``make m3-checks`` ran at commit 9ebe529 beside the sign-off
runs, with ``cle_top-check-antennas`` for the two-MAC figure, and
``bench-probe-m3`` on its own; then ``make handoff``, ``make handoff-m3``
and the hand-off check with its bad input (``runs/signoff/v1.6_checks.txt``
and ``v1.6_m3_checks.txt``). Every check passed and every bad input failed.
The probe at three MACs passed 24 of 24 runs.

=================================== ======================= =======================
Check                               ``cle_top``             ``cle_top_m3``
=================================== ======================= =======================
flat timing, setup / hold           +0.479 / +0.091 ns      +0.437 / +0.107 ns
farthest bank, setup / fast hold    bank 0, +1.123 /        bank 6, +0.958 /
                                    +0.159 ns               +0.151 ns
slice budget, worst late / early    4.232 / 0.042 ns        4.127 / 0.040 ns
slice port conditions               0.951 ns, 0.187 pF      1.055 ns, 0.235 pF
longest scan chain                  778 flops               850 flops
spares, share / farthest register   2.06 %, 140.0 um        2.60 %, 145.6 um
worst slice input antenna ratio     198.93 of 200           199.07 of 200
=================================== ======================= =======================

The flat timing is the slices' own worst paths and did not change. The
worst late budget of both tops is now on ``issue_uop``, the
micro-operation from the new sequencer netlist (4.232 ns at ``u_slice0``
against 3.907 ns on ``rst_core_n`` in release 1.5), 0.87 ns inside the
5.1 ns budget. The worst slice input antenna ratios rose to 198.93 and
199.07 of 200 (195.84 and 198.33 in release 1.5): the router's placement
of the top's wires to the slice pins changes with each netlist, and both
tops are routed against the stricter pin-layer reading, which the check
holds to 200 at every pin.

The probe faults of ``make bench-probe-bad`` and ``bench-probe-m3-bad``
were not run in this release.

CI
--

``.ci/run`` in a fresh clone of commit ac01a69, with an empty ``HOME``, a
bare environment (``env -i`` with ``PATH``, ``HOME``, ``PDK_ROOT`` and
``FLOW_HOME``) and ``CI_CORES=4`` beside the probe builds, ended ``10
passed, 0 failed`` in 1677 s.

Not done
--------

- No clean-clone build of release 1.6 was made, and the release bars
  (``--release``) were not run.
- The kit's extra DRC rules, the strict antenna deck and metal density
  were not run on the new tops.
- ``make bench`` and ``make bench-macs3`` were not run; the sign-off's own
  bench ran every run at both M on the same sources, and so did both
  probes.
- The tops' mutant survivors stay without a bench test (``tb/pending``).

Weaknesses of the new tests
---------------------------

- With the stream running, B's chips are not checked at all, since the
  group runs on with its error set. A fault that spoils B's chips in some
  other way would pass that part; the stopped-stream part checks the same
  chips exactly.
- The places that ``window_order_delays`` reaches are read from the chips'
  arrival at the symbol port, which the symbol clock spreads by up to two
  core cycles, so the part asks for a spacing from 35 to 40 cycles for the
  pending release (33 to 42 in core cycles). It cannot show which of the
  ten cycles of the pending release it reached.
- The three faults are those that the mend's structure suggests. A check
  that took a release of a group started after the checked one cannot
  arise, since groups start in order, and has no test.
