Tinian-CLE top floorplan
========================

The top (``cle_top``) is laid out around its fourteen macros: four placed
copies of the hardened slice, eight sample banks and the two symbol FIFO
memories. A centre strip runs west to east through the die and holds the
sequencer, crossbar, permute and reduction units, the code generators and
the FIFO control. One row of four banks lies on each side of the strip, with
its pins facing it, and one row of two slices lies beyond each bank row, with
the slice port edges facing the strip. The FIFO memories close the strip at
its east end, and a 300 x 300 um keep-out for the die's process and
temperature monitor takes the northeast corner.

The floorplan script (``flow/cle_top/floorplan.tcl``) reads every macro size
and pin edge from the abstracts and computes the outline from them. The
settings it takes are in ``flow/cle_top/settings.tcl``. The figures below are
those of the estimated slice abstract (920.16 x 575.82 um). They are
estimates until the slice's own layout gives its abstract, and the script
then recomputes them.

.. image:: img/cle_top_floorplan.png
   :alt: cle_top after global placement, with the estimated slice abstract

Inputs
------

========================================= ================= ==============================
Item                                      Size (um)         Source
========================================= ================= ==============================
``cle_slice``                             920.16 x 575.82   slice abstract (estimate)
``RM_IHPSG13_1P_512x32_c2_bm_bist``       416.64 x 191.34   kit LEF, pins on the south edge
``RM_IHPSG13_2P_256x32_c2_bm_bist``       702.83 x 136.97   kit LEF, pins on the south edge
``CoreSite``                              0.48 x 3.78       kit LEF
========================================= ================= ==============================

Settings: aspect ratio 1.4 (width over height), core margin 10 um, slice gap
30 um, at least 20 um between a slice and its bank row, macro halo 10 um and
the 300 um keep-out.

Columns
-------

Slices and banks repeat at the same pitch in x, so one slice pin layout meets
the same channels in all four places. The slices of the north row are mirrored
about the x axis, which leaves every x coordinate of the slice unchanged.

- The slice pitch is 920.16 + 30 um rounded down to the site grid, 949.92 um.
  Slices in a row are therefore 29.76 um apart.
- Two banks take 833.28 um of each pitch. The rest gives two channels of
  (949.92 - 833.28) / 2 = 58.32 um.
- The bank pair is centred under its slice: bank A starts 14.40 um east of the
  slice's west edge, bank B one bank and one channel later. The middle
  channel spans x = 431.04 to 489.60 um of the slice, which puts its centre
  within 0.3 um of the slice's middle. The east channel spans 906.24 to
  964.32 um and takes in the gap to the next slice.
- A west channel of 30.24 um lies between the core edge and slice 0, for the
  short-edge pins of slice 0. Those of slices 1 and 3 use the gap to their
  west neighbour, which the east channel continues down to the strip.
- The FIFO memories start one bank offset east of the last slice pitch.

Slice port pins should therefore lie in the middle channel (58.56 um of the
slice edge) or at the east end (the last 13.92 um of the slice edge). A pin
over a bank climbs to Metal5 or TopMetal1 in the 22.86 um gap between slice
and bank and crosses the bank on TopMetal1. The script reports how many port
pins face a bank. With the current slice pin layout (all port pins packed
around the clock pin at 0.96 um pitch on Metal4) that is 200 of 260 in each
place.

Outline
-------

========================================= ========== ====================================
Term                                      um         Note
========================================= ========== ====================================
west channel                              30.24      slice gap on the site grid
two slice pitches                         1899.84
bank offset                               14.40
FIFO memory width                         702.83
core width                                2647.68    5516 sites
die width                                 2667.84    core and two margins of 10.08
die height                                1905.12    2667.84 / 1.4, rounded to 498 rows
core height                               1882.44    margins of 11.34 (three rows)
========================================= ========== ====================================

The die is 2667.84 x 1905.12 um (1.4004:1, 5.08 mm2). The slices sit on the
north and south core edges. Each bank row's pin edge lies on a row boundary,
so the north banks start at y = 1103.76 um and the south banks end at
y = 801.36 um. The centre strip between them is 302.40 um (80 rows) tall, and
282.40 um of it lies between the halos. The east column (x from 1954.56 to
2657.76 um) holds the FIFO memories and, north and south of them, room for
the FIFO logic and the ring node.

Macro placement
---------------

Each macro is found by its master and instance name and placed fixed at the
lower-left corner given below. Orientations follow from the pin edge read
from each LEF: the memories have all signal pins on the south edge, so a
memory facing south is R0 and one facing north is MX. The slice's port edge
is the edge of ``bank_req_valid`` (north in its own view), so the north
slices are MX and the south slices R0.

=================================== ====== ========== ========== =====================
Instance                            Orient x (um)     y (um)     Pins face
=================================== ====== ========== ========== =====================
``u_slice0``                        MX     40.32      1317.96    south
``u_slice1``                        MX     990.24     1317.96    south
``u_slice2``                        R0     40.32      11.34      north
``u_slice3``                        R0     990.24     11.34      north
``u_bank0.u_sram``                  R0     54.72      1103.76    south
``u_bank1.u_sram``                  R0     529.92     1103.76    south
``u_bank2.u_sram``                  R0     1004.64    1103.76    south
``u_bank3.u_sram``                  R0     1479.84    1103.76    south
``u_bank4.u_sram``                  MX     54.72      610.02     north
``u_bank5.u_sram``                  MX     529.92     610.02     north
``u_bank6.u_sram``                  MX     1004.64    610.02     north
``u_bank7.u_sram``                  MX     1479.84    610.02     north
``u_fifo.g_ram[0].u_ram.u_sram``    R0     1954.56    1103.76    south
``u_fifo.g_ram[1].u_ram.u_sram``    MX     1954.56    664.39     north
=================================== ====== ========== ========== =====================

Banks 0 and 1 lie under slice 0, banks 2 and 3 under slice 1, banks 4 and 5
over slice 2 and banks 6 and 7 over slice 3. The longest leg of the load
path runs along the strip, from the crossbar register opposite slice 1 or 3
to the request register beside bank 0 or 4, about 1.2 mm in x.

Keep-out and rows
-----------------

The keep-out spans x = 2367.84 to 2667.84 um and y = 1605.12 to 1905.12 um.
It gets a placement blockage and a routing blockage on every routing and cut
layer, which also keeps the power grid out.

Rows are cut 10 um around every macro. They are then removed from the
keep-out with its halo and from the macro bands west of the FIFO memories,
so that the channels, the gaps and the west column hold no cells and stay
free for the slice buses. Rows remain in the centre strip and the east
column, 1.55 mm2 in all.

Pins
----

======== ======================= ================================================ =========
Edge     Span (um)               Ports                                            Layer
======== ======================= ================================================ =========
west     952.56                  ``clk_core``, at the middle of the strip         Metal3
west     957.56 to 1093.76       ``op_*``, ``rst_core_n``                         Metal3
west     811.36 to 947.56        ``smp_*``                                        Metal3
east     811.36 to 1093.76       ``sym_*``, ``clk_sym``, ``rst_sym_n``            Metal3
south    1954.56 to 2657.76      ``ring_*``, ``clk_ring``, ``rst_ring_n``,        Metal4
                                 ``scan_*``, ``test_mode``
======== ======================= ================================================ =========

The pin placer orders the pins within each span. Every port must match one
span, and the script stops on one that does not. The pins are then fixed, so
later steps keep them.

Power grid
----------

================= =========== ========= ========== ================================
Layer             Width (um)  Pitch     Direction  Covers
================= =========== ========= ========== ================================
Metal1            0.44        rows      east-west  rails of the strip and east column
Metal5            2.0         20.0      east-west  each memory, VDD first
TopMetal1         2.2         37.8      north-south die, not over slices or keep-out
TopMetal2         2.2         75.6      east-west  die, not over the keep-out
================= =========== ========= ========== ================================

The TopMetal2 straps are the supply pins of the top. Over a slice they join
the slice's TopMetal1 supply pins directly. A routing blockage on TopMetal1
over each slice keeps the top's straps off the slice's own. A memory's
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north-south on Metal4,
``VDD!`` mostly within 39 um of the pin edge and ``VDDARRAY!`` over the
rest. The Metal5 straps at 20 um cross both parts and reach the TopMetal1
straps.

The top's share of the static IR drop is 1.5% (18 mV at 1.2 V). With the
TopMetal1 straps at 75.6 um, an early analysis gave 1.16% on VSS, so we
halved their pitch.

Placement
---------

The read access of a bank takes 6.45 ns at the slow corner (6.77 ns with
OCV), which leaves about 1.5 ns for the wire to the capture register and its
setup. Left to itself, the timing-driven placer put bank 0's capture flops
next to the crossbar, 1.2 mm east of the bank's pins. The place hook
(``flow/cle_top/place.tcl``) therefore gives each bank an inclusive region
along its pin edge, 8 rows (30.24 um) deep beyond the halo and as wide as the
bank. It holds the bank's request and capture registers and the tie cells of
the memory's tied inputs (``u_bankN.*``, 259 cells a bank). Other cells may
still use those rows.

Status
------

What was run, with a stand-in slice abstract: the estimated outline, the
pins where the slice floorplan puts them, and a timing view that gives every
registered slice port the slice's side of the budget (3.155 ns). The top's
RTL was taken as it stood, with the ring node and configuration registers
not yet written (empty modules):

- The team's floorplan and place stages with these hooks. Every macro is
  placed, check_placement is clean, and the keep-out holds no cell, row, pin
  or grid shape.
- A static drop analysis at the slow corner with an activity of 0.2 on every
  net, fed from the TopMetal2 straps: 0.35% on VDD and 0.65% on VSS (0.85%
  and 1.16% with TopMetal1 at 75.6 um). The memories are included, the slices
  are not.
- Placed timing at the slow corner, with ideal clocks, the uncertainty, OCV
  and port budgets of the functional constraints. Worst read path slack,
  from the memory's clock through its output to the capture register:

  ==== ================= =================
  Bank Without region    With region
  ==== ================= =================
  0    0.135             0.977
  1    0.281             1.136
  2    0.617             1.162
  3    0.630             1.159
  4    0.170             1.114
  5    0.287             1.112
  6    0.575             1.149
  7    0.590             1.188
  ==== ================= =================

  Slack is in ns. The paths from the capture registers on to the crossbar
  keep at least 3.09 ns.

These figures rest on the stand-in abstract and on placement-stage wires,
so they are estimates. Not run yet: the real slice abstract, clock tree,
routing, the sign-off drop analysis and the per-bank load path slack from
flat timing.
