Tinian-CLE integration notes
============================

Tinian-CLE is handed to chip integration as one hard block, ``cle_top``,
which contains four placed copies of the hardened slice ``cle_slice``. The
block is a 1.4:1 rectangle, 2880.48 x 2056.32 um in release 1.6, with a
keep-out at its
northeast corner. Its ports and their behaviour are in the interface
specification, and its outline, pin placement and grid in the floorplan
note. These notes list what the block needs from the chip and what the
hand-off contains. Figures name the run that made them; "the release build"
is ``make signoff`` run once in a clean clone of the release commit, which
the README names.

Clocks
------

============ ========== ===== ============================================
Clock        Frequency  Edge  Source
============ ========== ===== ============================================
``clk_core`` 117.5 MHz  west  chip core clock, shared with the control
                               processor and the front-end filter's port
``clk_sym``  61.44 MHz  east  clock of the symbol processor
``clk_ring`` 30.72 MHz  south configuration ring clock
============ ========== ===== ============================================

The block treats the three clocks as asynchronous to each other and
synchronizes every crossing itself, so the chip may derive them from one
source or from several. A clock made by division is delivered at the block
pin as the divided clock itself (or its phase), never as the fast clock with
an enable, because the port budgets are timed against the clock at the pin.
``clk_core`` enters at the middle of the west edge, where its trunk starts.

Insertion delay from each clock pin to the registers of the routed top with
its slices, without derates (``make cle_top-check-clocks``, release 1.1
build):

============ ============================= =============================
Clock        slow corner, mean (skew) ns   fast corner, mean (skew) ns
============ ============================= =============================
``clk_core`` 2.453 (0.232)                 0.988 (0.094)
``clk_sym``  0.797 (0.043)                 0.327 (0.015)
``clk_ring`` 0.619 (0.022)                 0.258 (0.009)
============ ============================= =============================

The ``clk_core`` figures count the top's 4,602 registers. Each slice's
2,321 registers hang below its ``clk_core`` pin on the slice's own tree,
which adds 1.388 ns at the slow corner and 0.547 ns at the fast corner
(``make cle_slice-check-clocks``). The top's tree drives the slice pins that
much earlier:

================= ============== ============== ===========================
Slice pin         slow (ns)      fast (ns)      slice registers, slow mean
================= ============== ============== ===========================
``u_slice0``      1.062          0.419          2.477
``u_slice1``      1.127          0.455          2.538
``u_slice2``      1.057          0.420          2.465
``u_slice3``      1.064          0.433          2.465
================= ============== ============== ===========================

The SRAMs' clock pins are reached at 2.31 to 2.43 ns (``clk_core``) and
0.74 to 0.77 ns (``clk_sym``) at the slow corner.

Resets
------

``rst_core_n``, ``rst_sym_n`` and ``rst_ring_n`` are asynchronous, active
low, and each resets its own domain. The block synchronizes their release
itself, so the chip needs no release sequencing and may assert any of them
alone at any time, also for less than a clock period. Each reset pin sits on
the edge of its clock. The top times each release path from its pin with a
path delay of one period of its clock, and no hold check.

Keep-out
--------

The 300 x 300 um square at the block's northeast corner (x = 2580.48 to
2880.48 um, y = 1756.32 to 2056.32 um in release 1.6) holds the die's process and
temperature monitor. The block puts no cell, signal wire or grid strap there
on any layer. The chip places the monitor and brings its wires and supply in
from the north or east edge of the block.

Pins
----

======== ======================= ================================================ =========
Edge     Span (um)               Ports                                            Layer
======== ======================= ================================================ =========
west     1031.94                 ``clk_core``, at the middle of the strip         Metal3
west     1036.94 to 1188.26      ``op_*``, ``rst_core_n``                         Metal3
west     875.62 to 1026.94       ``smp_*``                                        Metal3
east     875.62 to 1188.26       ``sym_*``, ``clk_sym``, ``rst_sym_n``            Metal3
south    2177.28 to 2880.48      ``ring_*``, ``clk_ring``, ``rst_ring_n``,        Metal4
                                 ``scan_*``, ``test_mode``
======== ======================= ================================================ =========

The pin placer orders the pins within each span, and the LEF gives each
pin's place. The slice's own pins and their layers are in the floorplan
note.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, joined inside to
the cells, the slices and the SRAMs (including their array supply). The pins
are the TopMetal2 straps of the top's grid (2.2 um wide, 75.6 um pitch,
east-west), which run over the whole block except the keep-out. The chip
must connect every strap. Under them the top has TopMetal1 straps
(north-south, 37.8 um), Metal5 straps over each memory and Metal1 rails. A
slice carries its own grid on Metal5 and TopMetal1, and its TopMetal1
supply pins join the top's TopMetal2 straps directly.

Static IR drop is held to 3% of ``VDD`` on each rail, shared as 1.5% for
the top and 1.5% for the slice, since the two drops add. The chip's own drop
up to the block pins comes on top of this and is the chip's to budget.

============================== ================================================
Figure                         Value (release 1.1 build, sign-off)
============================== ================================================
power, top with its slices     78.7 mW (typical corner, bench workload; each
                               slice counted at the 12.5 mW of its own run)
power, slice                   12.5 mW (typical corner, slice bench)
worst static IR drop, top      0.044 % (ideal supplies on the 27 TopMetal2
                               pin shapes of each net)
worst static IR drop, slice    0.027 %
============================== ================================================

Port budgets
------------

The budget is the time the chip may use outside the block. It runs from the
chip's launching register to the block pin for an input, and from the pin to
the chip's capturing register, setup included, for an output. Both count
from the mean clock arrival at the block's registers. The block assumes an
``sg13g2_buf_2`` driving every input and the loads below on its outputs. The
hand-off carries these budgets as a table, read from the constraints that
signed the block off.

============ ================================================ ====== =========== ========= ======
Group        Ports                                            Edge   Clock       Budget    Load
============ ================================================ ====== =========== ========= ======
operations   ``op_valid``, ``op_ready``, ``op_data``,         west   clk_core    3.0 ns    10 fF
             ``op_idle``
samples      ``smp_valid``, ``smp_ready``, ``smp_data``       west   clk_core    4.25 ns   20 fF
symbols      ``sym_valid``, ``sym_ready``, ``sym_data``       east   clk_sym     6.5 ns    20 fF
ring         ``ring_in_*``, ``ring_out_*``                    south  clk_ring    13 ns     20 fF
scan         ``scan_en``, ``test_mode``, ``scan_in``,         south  shift       10 ns     20 fF
             ``scan_out``
============ ================================================ ====== =========== ========= ======

The operation port's budget assumes that the control processor abuts the
west edge. The sample port allows for the front-end filter across the die.

Slice budgets at each location
------------------------------

The slice was signed off once, against one set of port budgets: the top may
take 5.1 ns (60% of the period) from its register to a slice input, and from
a slice output to its register, and must take at least 0.0 ns. The scan
ports get 10 ns in shift. The budget check (``make cle_top-check-budget``,
``scripts/budget_check.tcl``) measures the top's side of every boundary path
at each of the four copies in flat timing of the routed top with its routed
slices. The top-side delay of an input is the data arrival at the slice pin
less the mean clock arrival at that copy's registers; that of an output is
the time from the pin to the top's capturing register, setup included, less
the same mean. Late figures are at the slow corner with maximum RC, early
ones at the fast corner with minimum RC. The check fails where any copy
exceeds a budget; with every budget set to 1.0 ns
(``make check-budget-bad``) it fails 52 items on the release 1.0 build, as
it must.

Worst top-side delay in the functional mode, release 1.1 build (ns, late /
early):

============== ============= ============= ============= ============= ========
Group          ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``  Budget
               (MX)          (R180)        (R0)          (MY)
============== ============= ============= ============= ============= ========
bank request   0.767 / 0.142 0.789 / 0.142 0.825 / 0.142 0.749 / 0.143 5.1 / 0
bank return    1.848 / 0.185 1.233 / 0.152 1.783 / 0.144 1.229 / 0.170 5.1 / 0
permute        2.572 / 0.102 1.898 / 0.095 2.510 / 0.095 1.188 / 0.092 5.1 / 0
reduction      3.413 / 0.236 3.345 / 0.107 3.434 / 0.220 3.932 / 0.121 5.1 / 0
issue          4.042 / 0.152 3.886 / 0.114 4.280 / 0.168 3.821 / 0.100 5.1 / 0
config ring    3.465 / 0.379 2.629 / 0.473 2.718 / 0.337 2.848 / 0.173 5.1 / 0
scan           3.612 / 0.205 3.098 / 0.122 3.202 / 0.224 2.651 / 0.039 5.1 / 0
reset          3.717 / 1.130 3.898 / 1.229 3.749 / 1.145 3.263 / 1.020 5.1 / 0
============== ============= ============= ============= ============= ========

The shift mode gives the same figures against 10 ns for scan and 5.1 ns for
the rest. In shift the slices' ``rst_core_n`` comes from the port around the
synchronizer and is held still by the tester, so no clocked budget applies
to it there. Before this check existed, the issue inputs of ``u_slice0`` and
``u_slice2`` took 5.34 and 5.38 ns, and the scan inputs, driven from lockup
latches, half a period more than their budget. The flow now limits the top's
side of every slice input during its repairs, and the chains enter the
slices from a top flop.

The slice is timed under the conditions that it meets in place: each input
driven by ``sg13g2_buf_1`` through 0.17 pF (1.1 to 1.2 ns at its input
cells at the slow corner) and 0.30 pF on each output. The top holds every
slice input to its 1.263 ns transition limit and every slice output to
0.30 pF, and the budget check judges both at each copy. In the release 1.1 build
the slice input slews are 0.279 to 1.096 ns and the slice output loads
0.046 to 0.294 pF at the slow corner.

Scan
----

Every flop of the block is on one of 20 chains:

=================== ========== ==============================================
Chain (port bit)    Clock      Contents
=================== ========== ==============================================
0 to 15             clk_core   top logic, chain ``k`` of slice ``s`` for
                               chain ``4s + k``, and one top flop before the
                               port
16, 17              clk_core   top logic only
18                  clk_sym    FIFO read side
19                  clk_ring   ring node
=================== ========== ==============================================

Chains hold at most 772 flops (limit 800), as traced in the routed netlist
and shifted in simulation by ``make cle_top-check-scan``.

============ ========== =========== ================================================
Mode         scan_en    test_mode   Clocks
============ ========== =========== ================================================
functional   0          0           as above
shift        1          1           all three at 25 MHz
============ ========== =========== ================================================

With ``test_mode`` high every clock gate is open and the reset pins reach
every flop directly, so the tester holds the three resets high while it
shifts. Only the functional and shift modes are timed. Captures across the
three clock domains must be masked by the pattern generation.

Hand-off
--------

``make handoff`` collects the views of both levels in
``build/handoff/LEVEL/``, and ``make signoff`` ends with it. Each level is
built by its own stages (``make LEVEL-finish``, ``make LEVEL-abstract``).
Beside the two level folders the target writes ``README.txt``, which says
what each folder holds, and ``PRODUCT.txt``, which names the product (see
One product per chip library).

=========================== ======================================= =============================== ======================================
View                        File in ``build/handoff/LEVEL/``        Made by                         Read by
=========================== ======================================= =============================== ======================================
GDS                         ``LEVEL.gds``                           ``LEVEL-finish`` (KLayout merge sign-off DRC and LVS of the level
                                                                    of the routed DEF)
LEF                         ``LEVEL.lef``                           ``LEVEL-abstract``              slice: the top's flow and sign-off;
                                                                                                    top: no check
Liberty, slow, typical,     ``LEVEL_CORNER.lib``                    ``LEVEL-abstract``, one corner  slice: the top's flow and sign-off
fast                                                                a session                       timing; top: no check
netlist, routed             ``LEVEL.v``                             ``LEVEL-check-views``           flat timing, budget check, scan
                                                                                                    shift, reset check
SPEF, slow, typical, fast   ``LEVEL_CORNER.spef``                   ``LEVEL-check-views`` (OpenROAD flat timing (slow, fast), budget check,
                                                                    extraction, capacitance 1.12,   clock report
                                                                    1.0 and 0.88 of nominal)
SDC, functional and shift   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` sources in ``constraints/``     sign-off timing of the level
port budgets                ``LEVEL.budgets.csv``                   ``scripts/budget_table.tcl``    no check (read from the same SDC)
spare cells                 ``LEVEL.spares.csv``                    ``LEVEL-check-spares``          the check that writes it (groups
                                                                    (``scripts/spare_list.py``)     complete, tied, open, within 150 um)
=========================== ======================================= =============================== ======================================

What no check reads:

- No check compares the slice's Liberty with its own layout. The top's
  sign-off times the slices through these views, so its slack on paths
  through a slice is an estimate; flat timing with the routed slice netlists
  and their parasitics stands for it.
- The top's own LEF and Liberty are written but read by nothing, since no
  level lies above the top. They are estimates of the same kind.
- The typical-corner SPEF is written for the chip and read by no check.
- The budget table is generated from the SDC files and read by no check.
- The spare-cell list gives each spare's origin and group, and only the
  check that writes it reads the two-MAC list.

Release 1.3 metal ECO
---------------------

Release 1.3 made ``STATUS`` bit 5 (symbol word discarded) from spare cells
of release 1.2's top, wired in Metal1 to Metal4 and their vias. The bit is
now in the RTL of both products, and every level is laid out anew, so the
hand-off holds one top. The ECO'd top, its folder
``build/handoff/cle_top_eco/`` and its spare list, which marks each spare
used or free, are built at commit 1c1a378 (tag ``v1.4``), whose integration
notes describe them (Release 1.3 metal ECO).

Three-MAC derivative
--------------------

The three-MAC derivative, first released in 1.4, is a second product of
the same design. It gives one chip every 10.67 cycles against 16.00 and
keeps the ports, pins by edge, clocks, resets, keep-out, power pins, modes and port
budgets of the two-MAC block, so the chip's wiring and test wrapper are the
same. Its block is larger, and its slices, which hold a third MAC and
accumulator each, are different cells under the same names.

Choosing a product
^^^^^^^^^^^^^^^^^^

=================================== ======================= =======================
Figure                              Two-MAC (release 1.6)   Three-MAC (release 1.6)
=================================== ======================= =======================
cycles per chip, sustained          16.00                   10.67
block outline (um)                  2880.48 x 2056.32       3040.32 x 2173.50
block area (mm2)                    5.923                   6.608
power, sustained workload, typical  79.5 mW                 91.7 mW
energy per chip                     10.82 nJ                8.33 nJ
scan shift per pattern              778 cycles, 31.12 us    850 cycles, 34.00 us
signed off                          slice; top open on the  slice; top open on the
                                    mutant bar              mutant bar
=================================== ======================= =======================

The chip takes the two-MAC block where 16 cycles a chip meet its chip
rate and area or peak power binds. It takes the three-MAC block where it
needs a chip every 11 cycles, or the lowest energy per chip at full load,
for 0.69 mm2 and 12 mW more. Power is the sign-off's at the typical corner
over the sustained workload run, and energy per chip is that power times
the cycles per chip at 8.5106 ns (run record 19).

One product per chip library
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both products are the design ``cle_top`` (Verilog module, LEF macro and GDS
top cell) around four copies of ``cle_slice``. The two slices differ in
size, pins' antenna data, timing and contents, but not in name, so a chip
library holds the views of one product only, and the views of the two must
never be read into one design. Each hand-off therefore carries
``PRODUCT.txt``, which gives the product, its define, the release and the
levels on one ``key: value`` line each, for scripts that file the views into
a library. The two-MAC engine's is in ``build/handoff/``, beside
``cle_slice/``, ``cle_top/`` and ``README.txt``:

.. code-block:: text

   product: two-MAC engine
   define: CLE_MACS_PER_SLICE=2
   release: 1.6
   levels: cle_slice cle_top

The derivative's hand-off is ``build/handoff_m3/``, with ``cle_slice_m3/``
and ``cle_top_m3/`` holding the views of the table above under those names,
the top's floorplan note, ``README.txt`` and ``PRODUCT.txt``:

.. code-block:: text

   product: three-MAC derivative
   define: CLE_MACS_PER_SLICE=3
   release: 1.6
   levels: cle_slice_m3 cle_top_m3

``make check-handoff-m3`` holds every file of the folder to the
derivative's own build and to differ from the two-MAC views (project
checks, Hand-off of the derivative). The module, port and instance names of
both products are the same but for the third MAC of each slice
(``make check-names``), so the chip's netlist and test wrapper serve both.

Outline and pins
^^^^^^^^^^^^^^^^

The block is 3040.32 x 2173.50 um (1.399:1) with the same 300 x 300 um
keep-out at its northeast corner. Every port keeps its edge and layer, and
the pins are placed by the same rules along the longer edges, so their
positions differ from the two-MAC block's. The hand-off's
``cle_top_m3/floorplan.txt`` and the LEF give them.

Slice budgets and port conditions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three-MAC slice was signed off against the same budgets: 5.1 ns late
and 0 ns early on the top's side of every boundary path, 10 ns for scan in
shift. Worst top-side delay in the functional mode at each copy of the
release 1.6 layout (``make cle_top_m3-check-budget``, run 19, ns, late /
early):

============== ============= ============= ============= ============= ========
Group          ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``  Budget
============== ============= ============= ============= ============= ========
bank request   0.546 / 0.115 0.547 / 0.047 0.590 / 0.089 0.445 / 0.061 5.1 / 0
bank return    1.857 / 0.100 1.056 / 0.149 1.585 / 0.125 1.225 / 0.159 5.1 / 0
permute        2.353 / 0.171 1.853 / 0.137 1.886 / 0.177 1.155 / 0.119 5.1 / 0
reduction      3.747 / 0.264 3.709 / 0.045 3.713 / 0.087 3.733 / 0.056 5.1 / 0
issue          3.998 / 0.148 4.081 / 0.100 3.955 / 0.164 4.127 / 0.053 5.1 / 0
config ring    3.898 / 0.547 2.646 / 0.571 2.695 / 0.542 2.855 / 0.187 5.1 / 0
scan           3.191 / 0.235 2.648 / 0.072 3.582 / 0.733 3.281 / 0.040 5.1 / 0
reset          2.948 / 0.885 3.903 / 1.282 2.996 / 0.894 3.622 / 1.143 5.1 / 0
============== ============= ============= ============= ============= ========

The slice's conditions are the two-MAC slice's: each input slew at most
1.263 ns and each output load at most 0.30 pF. At the slow corner the
slice inputs see at most 1.055 ns (``perm_in_data[11]`` of ``u_slice1``)
and the outputs at most 0.235 pF (``cfg_out_data[13]`` of ``u_slice0``).

Clocks, scan and power
^^^^^^^^^^^^^^^^^^^^^^

Insertion delay of the release 1.6 layout (``make cle_top_m3-check-clocks``,
run 19, no derates):

============ ============================= =============================
Clock        slow corner, mean (skew) ns   fast corner, mean (skew) ns
============ ============================= =============================
``clk_core`` 2.760 (0.316)                 1.121 (0.138)
``clk_sym``  0.839 (0.095)                 0.340 (0.030)
``clk_ring`` 0.639 (0.025)                 0.263 (0.014)
============ ============================= =============================

The ``clk_core`` figures count the top's 4,629 registers. Each slice's
registers hang below its pin on the slice's own tree.

The 20 scan chains and both modes are those of the two-MAC block. The core
chains hold at most 850 flops (limit 900), so one pattern shifts in 850
cycles of 40 ns, 34.00 us against 31.12 us (``make cle_top_m3-check-scan``).

Power is one ``VDD`` and one ``VSS`` on the top's TopMetal2 straps, as in
the two-MAC block. The sign-off gives 91.7 mW at the typical corner on the
sustained workload (each slice 15.41 mW in its own run) and a worst static
IR drop of 0.046 % at the top and 0.028 % in the slice.

Antenna data of the slice
^^^^^^^^^^^^^^^^^^^^^^^^^

The slice LEF gives each input's gate area on the layer where the slice's
wiring first reaches the gate, Metal5 for many inputs that the slice
router bridged. A checker that reads the gate area without its layer counts
the gate from the pin's layer and is stricter. Both tops are routed
against that stricter reading, and ``make TOP-check-antennas`` holds every
slice input net to both readings: the worst pin reads 199.07 of 200 at the
three-MAC top and 198.93 at the two-MAC top (run 19). A strict copy of the
kit's antenna deck, which reads the slice's own wiring and diodes in the
merged GDS, reported nothing on release 1.4's three-MAC top (run 17) and
was not run on the layouts of releases 1.5 and 1.6.

Open items
----------

- The top is not signed off. Its sign-off run is open on the mutant bar
  alone (24 of 30 caught on the RTL of release 1.6, against 26); the
  three attempts at better tests of release 1.0 are in run 09, and each
  survivor's cause is in ``tb/pending`` and the design review (M1 to M4,
  P3). The slice is signed off.
- The kit's extra DRC rules and a strict antenna deck were not run on the
  tops of release 1.6, whose sign-off runs the main rules and the antenna
  check; each slice runs the extra rules in its own sign-off.
- The top's own LEF and Liberty are not read by any check.
- The three-MAC top is not signed off either. Its sign-off run is open on
  the mutant bar alone (25 of 30 caught, against 26), with the two-MAC
  top's survivors and causes (``tb/pending``). Its slice is signed off.
