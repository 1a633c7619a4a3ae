Tinian-CLE integration notes
============================

Tinian-CLE is handed to chip integration as one hard block, ``cle_top``,
which contains four placed copies of the hardened slice ``cle_slice``. The
block is a 1.4:1 rectangle with a keep-out at its northeast corner. Its
ports and their behaviour are in the interface specification, and its
outline, pin placement and grid in the floorplan note. These notes list
what the block needs from the chip and what the hand-off contains.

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
source or from several. A clock made by division is delivered at the block pin as the
divided clock itself (or its phase), never as the fast clock with an
enable, because the port budgets are timed against the clock at the pin.
``clk_core`` enters at the middle of the west edge, where its trunk starts.

The insertion delay from each clock pin to the registers, from the routed
top with its slices (``make cle_top-check-clocks``, RTL freeze build):

============ ======================= =======================
Clock        slow corner, mean (ns)  fast corner, mean (ns)
============ ======================= =======================
``clk_core`` 2.07 (skew 0.20)        0.90 (skew 0.08)
``clk_sym``  0.84                    0.36
``clk_ring`` 0.56                    0.24
============ ======================= =======================

Resets
------

``rst_core_n``, ``rst_sym_n`` and ``rst_ring_n`` are asynchronous, active
low, and each resets its own domain. The block synchronizes their release
itself, so the chip needs no release sequencing and may assert any of them
alone at any time, also for less than a clock period. Each reset pin sits on
the edge of its clock.

Keep-out
--------

The 300 x 300 um square at the block's northeast corner holds the die's
process and temperature monitor. The block puts no cell, signal wire or
grid strap there on any layer. The chip places the monitor and brings its
wires and supply in from the north or east edge of the block.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, joined inside to
the cells, the slices and the SRAMs (including their array supply). The pins
are the TopMetal2 straps of the top's grid, which run along the rows over
the whole block except the keep-out. The chip must connect every strap.

The block keeps static IR drop within 3% of ``VDD`` from its pins, as 1.5%
in the top and 1.5% in the slice. The chip's own drop up to the pins comes on
top of this and is the chip's to budget.

============================== =================
Figure                         Value
============================== =================
power, sustained workload      96.6 mW (typical corner)
worst static IR drop, top      0.055 %
worst static IR drop, slice    0.030 %
============================== =================

Port budgets
------------

The budget is the time the chip may use outside the block. It runs from the
chip's launching register to the block pin for an input, and from the pin to
the chip's capturing register, setup included, for an output. The block assumes an
``sg13g2_buf_2`` driving every input and the loads below on its outputs.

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

Scan
----

Every flop of the block is on one of 20 chains:

=================== ========== ==============================================
Chain (port bit)    Clock      Contents
=================== ========== ==============================================
0 to 15             clk_core   top logic, a lockup latch, chain ``k`` of
                               slice ``s`` for chain ``4s + k`` and one top
                               flop before the port
16, 17              clk_core   top logic only
18                  clk_sym    FIFO read side
19                  clk_ring   ring node
=================== ========== ==============================================

Chains hold at most 800 flops. Their lengths are to be measured from the
stitched netlist.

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

Each level (``cle_slice``, ``cle_top``) is built by its own make targets,
and every file lands under ``build/LEVEL/``. ``make handoff`` builds what is
missing and collects the views of both levels in ``build/handoff/LEVEL/``.

=========================== ====================== ==========================================
View                        Make target            File
=========================== ====================== ==========================================
GDS                         ``LEVEL-finish``       ``final/final.gds`` (top: slices and SRAMs
                                                   merged in)
DEF                         ``LEVEL-finish``       ``final/final.def``
LEF                         ``LEVEL-abstract``     ``abstract/LEVEL.lef``
Liberty, three corners      ``LEVEL-abstract``     ``abstract/LEVEL_CORNER.lib``, CORNER as
                                                   the kit names it (``slow_1p08V_125C``)
netlist, synthesized        ``LEVEL-synth``        ``synth/synth.v`` (before scan insertion)
netlist, routed             ``handoff``            ``build/handoff/LEVEL/LEVEL.v``
SPEF                        ``handoff``            ``build/handoff/LEVEL/LEVEL.spef``, from the
                                                   flow's nominal extraction rules
SDC, functional and shift   sources                ``constraints/LEVEL.func.sdc`` and
                                                   ``constraints/LEVEL.shift.sdc``
=========================== ====================== ==========================================

The SDC for the views (``abstract/abstract.sdc``) is the functional one
without its driving-cell lines, so that the slow library's driver is not
counted into every arc of the other corners.

============================== =================
Figure                         Value
============================== =================
block size                     2892.48 x 2067.66 um
placed cells, top with slices  128,914
slack, slow corner (flat)      +0.640 ns setup
slack, fast corner (flat)      +0.078 ns hold
============================== =================

Open items
----------

- The top is not signed off: its sign-off run is open on the mutant bar
  (25 of 30 caught against 26), with every other check passing. The slice
  is signed off.
- The SPEF of the hand-off comes from the flow's nominal extraction rules;
  the sign-off extracts its own corners and does not keep them in the
  hand-off.
- The kit's extra DRC rules were not run on the top (the main rules were).
