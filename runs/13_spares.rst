13: spare cells, and hold that the flow and the sign-off agree on
=================================================================

Release 1.1 left neither level with a spare cell, and its top ended with
+0.016 ns of hold at the sign-off while the ECO stage's own last figure read
+0.100 ns. This run adds spare groups to both levels, finds why the top's
hold repair grew from 1,294 delay cells in release 1.0 to 2,449 in 1.1, and
makes the ECO stage end on figures that the sign-off repeats. All builds
below ran with eight layout threads, as the release builds them. Sign-off
figures are from ``signoff run`` on the build named in each table.

Spare cells
-----------

The plan is in the specification (Spare cells): groups of 13 cells, tied
low by their own tie cells, outputs open, laid on a 45-degree lattice of
130 um diamonds wherever a diamond holds a register, so that every
register has a complete group's centre within 150 um. The stage is
``flow/spares.tcl`` in the placement stage, after the timing-driven global
placement and before legalisation.

The first trial slice failed five sign-off checks on the spares alone. Its
tie nets bore the names of their tie cells (``spare_g000_tie0``), so the
sign-off's extraction wrote their nodes as ``spare_g000_tie0:45``, which its
timer read as pins of the cell, and its netlist reader stopped on a cell
named like a net. Renamed ``spare_gNNN_lowK``, every check passed on the
same layout (design review P11).

============ ======= ===== ====== ========== ========== ============ ===========
Level        Groups  Spare Tie    Area (um2) Share of   Largest      Leakage and
                     cells cells             logic      distance     power
============ ======= ===== ====== ========== ========== ============ ===========
cle_slice    33      429   165    9,879      2.0 %      129.8 um     0.12 uW
cle_top      74      962   370    22,154     2.5 %      137.9 um     0.26 uW
============ ======= ===== ====== ========== ========== ============ ===========

Leakage and power are the sign-off's power check (typical corner, the
workload run) summed over the spare and tie instances of
``power/instances.tsv``: leakage alone, since nothing in a group switches.
The levels' power moved from 12.54 to 12.61 mW (slice) and from 78.74 to
78.93 mW (top with its slices) with the layout changes of this release.
The groups move no outline. The slice's placed cells rose from 22,011 to
22,518 and the top's from 39,659 to 40,089, counting the spares and ties.

Why the hold repair grew
------------------------

Sorted by the kind of pin that each delay cell feeds, in the routed top of
each release (a cell that feeds two kinds counts under the first in the
table):

================================= ======= ======= =======
Endpoint                          1.0     1.1     1.2
================================= ======= ======= =======
SRAM inputs                       884     934     598
register data pins                42      1,069   221
register scan data pins only      301     375     641
other cells and ports             67      71      60
all                               1,294   2,449   1,520
================================= ======= ======= =======

The growth of release 1.1 sat at register data pins (1,069 against 42),
mostly the crossbar, reduction, permute and sequencer registers that
capture slice outputs and their own pipelines behind the new clock gates.
At the sign-off those paths kept 0.23 to 0.31 ns, well over any margin, for
example ``u_reduce.input_data[102]``, fed from slice 1 through three delay
cells with 0.307 ns of hold slack; release 1.0 reached the same register
with none and 0.391 ns. The gated branches do clock these registers later
than in 1.0 (1.060 against 0.897 ns at the fast corner, against a slice
clock pin at 0.43 ns), but not late enough to need delay. The cells came
from the layout tool's hold repair, which also pads ends that already meet
the margin. On the 1.1 route database with the ECO's extraction, the same
repair (margin 0.1 ns) added 744 cells where 47 ends missed, and 31 with
``-hold_missed_only``, both ending at +0.100 ns. Every hold repair of the
flow now takes that option (design review P9).

The SRAM inputs were the tree's part. Each SRAM clock pin had a leaf buffer
of its own, and the SRAMs were clocked 40 to 92 ps after the registers that
launch into them (``u_bank1`` A_CLK 1.122 ns against its request register
at 1.030 ns), so every SRAM input needed that much more delay on top of
the SRAM's 0.31 to 0.36 ns hold time. The top now feeds those leaf buffers
from one level further up (``early_clock_pins``, design review P10). The
first try hung the SRAM pins on the upper net itself and dropped their
buffers; that broke the 0.20 ns clock transition limit at six bank SRAMs
(0.20 to 0.26 ns), and the slower edge raised the SRAMs' hold time to
0.37 ns, so it was dropped. With the buffers kept, the SRAMs are clocked
11 to 31 ps before their launching registers (76 ps at the symbol FIFO's
read port), and the SRAM inputs hold 598 delay cells instead of about 850.

The scan data pins took more cells than in 1.1 because the top's ECO now
keeps 0.16 ns of hold everywhere, for its SRAM inputs, and the functional
constraints leave the scan data pins' hold checks on.

Delay cells inserted by stage, top:

============ ======= ======= =======
Stage        1.0     1.1     1.2
============ ======= ======= =======
tree         666     666     376
route        367     1,038   468
ECO          262     745     676
============ ======= ======= =======

The slice holds 29 delay cells (268 in 1.0, 104 in 1.1).

Correlation
-----------

The ECO stage used to read the route stage's extraction, repair, reroute
(1,532 nets in 1.1) and report timing on parasitics from before the
repair. It now runs in rounds: each extracts the layout that the round
before it left, with OpenROAD and the kit's rules as the sign-off does,
times it, and repairs and reroutes only where setup, hold (with and without
the test-mode case analysis) or a transition or load limit falls below its
floor (margin less 0.02 ns). The fourth round only times. Then
``flow/timing_report.tcl`` times the final database on the last round's
extraction, one corner and one mode a session, as the sign-off does.

A trial top showed one more cause. The port budgets take their reference
clock pin from the arrivals when the constraints are read, and the final
timing read them before the parasitics: it was 13 ps off the sign-off in
hold and 17 ps in setup. Read after the wires, it came to 1.4 ps and
0.25 ps.

Rounds of the release build:

===== ============ ========== ==================== ========
Round Level        Setup (ns) Hold (ns)            Repaired
===== ============ ========== ==================== ========
1     cle_slice    +0.482     +0.067               15 delay cells, 28 nets
2     cle_slice    +0.482     +0.103               none
1     cle_top      +0.802     +0.045               668 delay cells, 1,401 nets
2     cle_top      +0.801     +0.123               8 delay cells, 18 nets
3     cle_top      +0.801     +0.155               none
===== ============ ========== ==================== ========

The flow's last figures beside the sign-off's, on the release build:

===== ===== ====== ================ ========= ============= ==========
Level Mode  Corner Figure           Flow (ns) Sign-off (ns) Difference
===== ===== ====== ================ ========= ============= ==========
slice func  slow   setup            +0.4820   +0.4834       1.4 ps
slice func  fast   hold             +0.1031   +0.1032       0.1 ps
slice shift slow   setup (output)   +26.3735  +26.4500      76.5 ps
slice shift fast   hold             +0.1031   +0.1032       0.1 ps
top   func  slow   setup            +0.8013   +0.8016       0.3 ps
top   func  fast   hold             +0.1553   +0.1553       0.0 ps
top   shift slow   setup (recovery) +2.9207   +2.9139       6.8 ps
top   shift fast   hold             +0.1553   +0.1553       0.0 ps
===== ===== ====== ================ ========= ============= ==========

The flow's figure is its worst slack over every check of the corner; the
sign-off's is the least of its setup, output and recovery items (or hold,
output hold and removal). Two differences remain. At the top in shift
mode the worst setup check is the recovery of ``u_seq.groups_left`` from
``rst_core_n``, 6.8 ps apart, which is within the aim. In the slice in
shift mode the worst is the output path to ``scan_out[1]``, 76.5 ps apart,
with the flow on the pessimistic side.

The cause was found on the clean-clone build of the release commit, by
reporting that path in a session of the flow's final timing and reading the
sign-off's setup report of the same corner and mode. An output's budget is
timed against a reference register clock pin near the mean clock arrival.
The two timers take that pin's arrival differently on the capture side of
an output check:

========================= ======================= =======================
Capture at the reference  Flow's final timing     Sign-off
========================= ======================= =======================
reference pin             ``u_smp_win.g_slot[5].  ``u_ctrl.queue[1][4]``
                          value[27]``
late arrival of the pin   1.3084 ns               1.3088 ns
arrival used at capture   1.1838 ns (early        1.3088 ns (late
                          derate, 0.95 / 1.05)    arrival as it is)
reconvergence credit      +0.0474 ns              none
required time             30.0313 ns              30.1088 ns
========================= ======================= =======================

The two pins differ by 0.4 ps; the rest is the early derate, less the
reconvergence credit, 77.5 ps on the capture side. Input budgets launch
from the pin's late arrival in both, and agree. The same rule holds for
the slice's outputs in the functional mode: the flow reads ``scan_out[1]``
at +0.729 ns and ``red_out_data[49]`` at +2.063 ns at the slow corner,
where OpenROAD's timer, given the sign-off's layout, extraction and the
same constraints, picks ``u_ctrl.queue[1][4]`` too and reads +0.806 and
+2.153 ns (77 and 90 ps; the reconvergence credit differs by path). The
level's worst check in that mode is a register path, where the two agree
to 1.4 ps. The flow thus repairs outputs against a budget 77 to 90 ps
tighter than the sign-off's, on the safe side; it is listed as design
review P13. The cause of the 6.8 ps at the top was not looked into.

Results
-------

From the sign-off runs and the project's checks of the release build
(release 1.1 from its clean-clone run):

==================================== =============== ===============
Figure                               Release 1.1     Release 1.2
==================================== =============== ===============
top setup, slow corner               +0.674 ns       +0.802 ns
top hold, fast corner                +0.016 ns       +0.155 ns
top hold delay cells                 2,449           1,520
slice setup, slow corner             +0.387 ns       +0.483 ns
slice hold, fast corner              +0.140 ns       +0.103 ns
slice hold delay cells               104             29
flat timing, setup / hold            +0.385 / +0.016 +0.482 / +0.103
farthest bank, setup / hold          +0.982 / +0.129 +1.312 / +0.160
slice budget, late / least early     4.280 / 0.039   4.199 / 0.020
slice port conditions                1.096 ns,       1.027 ns,
                                     0.294 pF        0.248 pF
power, sustained workload            78.74 mW        78.93 mW
top own power                        28.58 mW        28.48 mW
==================================== =============== ===============

Top setup rose with the earlier SRAM clocks, which give the SRAM read
legs more time, and with the ECO's setup repair to 0.70 ns. The slice's
hold fell from +0.140 to +0.103 ns with its delay cells (104 to 29): its
ECO keeps the default 0.1 ns margin, and the padding of ends that met it
is gone. The least early margin of a slice input, at ``u_slice3``'s
permute inputs, fell from 0.039 to 0.020 ns; it still meets its budget of
0 and is listed as a weakness. Each slice output ends at most at 0.248
pF against 0.30 pF, since the ECO rounds repair any load limit that their
extraction breaks (design review P4).

Full DRC of the top
-------------------

``make cle_top-drc-full`` runs the sign-off's DRC alone on the top's GDS
with the kit's extra rules in, on the clean-clone build of the release
commit, whose GDS is the release build's byte for byte. It ran twice.

The first run started while the slice's sign-off in ``make signoff`` was
still writing its report, which the target needs (``Makefile``, full DRC
of the top). Without that report the check did not take the slices as
checked blocks, and ran 862 rules over the slices as well, in 140 minutes::

    FAIL  drc          3 of 4 items passed, 8399 s
        fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin
        layer is Offgrid (All features are on a drawing grid of 5 nm)' at
        (1803.06, 1952.24) in cle_top, ... and 2045 more
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
        RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

Every other rule gave no marker. ``scripts/offgrid_shapes.py`` counts the
Metal1 pin shapes (layer 8/2) with a vertex off the 5 nm grid and places
the markers on them::

    cle_top GDS:  1536 of 1216654 shapes off the grid, all drawn in the kit's
                  RM_IHPSG13_1P_BLDRV: 1024 under RM_IHPSG13_1P_512x32_c2_bm_bist,
                  512 under cle_slice; 2048 of 2048 markers lie on those shapes
    cle_slice GDS: 128 of 183747, all in RM_IHPSG13_1P_BLDRV under the tap RAM
    the kit's RM_IHPSG13_1P_256x32_c2_bm_bist GDS: 128 of 6434, in RM_IHPSG13_1P_BLDRV
    the kit's RM_IHPSG13_1P_512x32_c2_bm_bist GDS: 128 of 8305, in RM_IHPSG13_1P_BLDRV
    the kit's RM_IHPSG13_2P_256x32_c2_bm_bist GDS: 0 of 12376

So every marker lies on pin shapes that the kit's single-port SRAM layout
draws off the grid, inside the four slices' tap RAMs; the top's own bank
SRAMs hold the same shapes but are checked as the kit's black boxes. The
deck's off-grid rules marked nothing else on any layer. The sign-off reads a kit
SRAM as a black box at each level, and a slice as a checked block at the
top, so the normal runs do not meet these shapes. They are listed as
design review P14: a chip-level DRC that flattens the kit's SRAMs meets
them, and the kit's SRAM layout is not the project's to change.

The second run started once ``make signoff`` had ended, on the same GDS,
and took 53 minutes on 15 cores::

    PASS  drc          3 of 3 items passed, 3164 s
        note: black boxes, not checked inside: cle_slice (passed in build/signoff/cle_slice/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

It ran the same 862 rules and counted no violation; the GDS holds every
shape and cell of the database. The slices were checked inside by their
own sign-off, with the extra rules, on the same slice GDS. Density was not
checked, as the note says.

Not done
--------

- The metal-only ECO stage that will use the spares is the next release's
  work. No spare has been wired in a trial.
- The spare registers are free of ``dont_touch``; they stay out of the
  tree and the repairs only because they are on no clock and no timed
  path.
- A strict antenna deck, metal density and a layout at three MACs were not
  run on these layouts.
