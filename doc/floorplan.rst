Tinian-CLE top floorplan
========================

The top (``cle_top``) is laid out around its fourteen macros: four placed
copies of the hardened slice, eight sample banks and the two symbol FIFO
memories. A centre strip runs west to east through the die and holds the
sequencer, crossbar, permute and reduction units, the code generators and
the configuration registers. One row of four banks lies on each side of the
strip, with its pins facing it, and one row of two slices lies beyond each
bank row, with the slice port edges facing the strip. East of the slices an
open column of rows joins the strip's east end. The FIFO memories close
that column at its two ends, and a 300 x 300 um keep-out for the die's
process and temperature monitor takes the northeast corner.

The floorplan script (``flow/cle_top/floorplan.tcl``) reads every macro size
and pin edge from the abstracts and computes the outline from them. The
settings it takes are in ``flow/cle_top/settings.tcl``. The figures below
are those of the release 1.0 build, with the slice's abstract 1008.48 um
wide, and were read from its final database. In release 1.1 the gated RTL
synthesized smaller, so the same rules gave a slice of 1004.16 x 638.82 um
and a top of 2882.88 x 2060.10 um (5.94 mm2) with the keep-out at
x = 2582.88 to 2882.88 um and y = 1760.10 to 2060.10 um. In release 1.5
the mended RTL gives a slice of 1002.24 x 642.60 um and a top of
2880.48 x 2056.32 um (5.92 mm2) with the keep-out at x = 2580.48 to
2880.48 um and y = 1756.32 to 2056.32 um. Release 1.6 lays out both tops
anew on the same outlines. The pictures show the release 1.6 tops and the
release 1.5 slices.

.. image:: img/cle_top_placed.png
   :alt: cle_top after placement, with the slices, banks and symbol FIFO
         memories named

.. image:: img/cle_top_routed.png
   :alt: cle_top after routing

Inputs
------

========================================= ================= ==============================
Item                                      Size (um)         Source
========================================= ================= ==============================
``cle_slice``                             1008.48 x 642.60  slice abstract
``RM_IHPSG13_1P_512x32_c2_bm_bist``       416.64 x 191.34   kit LEF, pins on the south edge
``RM_IHPSG13_2P_256x32_c2_bm_bist``       702.83 x 136.97   kit LEF, pins on the south edge
``CoreSite``                              0.48 x 3.78       kit LEF
========================================= ================= ==============================

Settings: aspect ratio 1.4 (width over height), core margin 10 um, slice gap
30 um, a share of 0.6 of the upright tracks for the slices' short-edge wires,
at least 20 um between a slice and its bank row, macro halo 10 um, a 45 um
band of rows under the south FIFO memory and the 300 um keep-out.

Columns
-------

Slices and banks repeat at the same pitch in x, so one slice pin layout meets
the same channels in all four places. The bank pair is centred under its
slice, so a slice mirrored about the y axis still has the same pins over a
bank and in a channel, give or take 0.96 um at a bank edge (229 of its 259
port-edge pins lie over a bank in every place).

- The slice pitch is 1008.48 + 30 um rounded down to the site grid,
  1038.24 um. Slices in a row are therefore 29.76 um apart.
- Two banks take 833.28 um of each pitch. The rest gives two channels of
  about (1038.24 - 833.28) / 2 = 102.5 um.
- The bank pair is centred under its slice: bank A starts 36.48 um east of the
  slice's west edge, bank B one bank and one channel later (519.36 um on the
  site grid), which leaves a middle channel of 102.72 um. The east channel
  takes in the gap to the next slice.
- A side channel of 56.16 um lies between the core edge and the west slices
  (derived below).
- The east column starts one bank offset east of the last slice pitch, 66.24
  um from the east slices, and is as wide as a FIFO memory. The side channel
  would need only 56.16 um there.

Slice pins and channels
-----------------------

The slice places its pins for these channels:

=================== ============================ ===== ==================================
Slice edge          Ports                        Pins  At the top
=================== ============================ ===== ==================================
north, x 73.9-957.6 bus groups, 3.36 um pitch    259   229 over a bank, 30 in the middle
                                                       channel
north, middle       ``clk_core``                 1     middle channel
west, north end     ``rst_core_n``,              155   side channel at the die's west
                    ``test_mode``, ``scan_en``,        side or beside the east column
                    ``scan_*``, ``cfg_*``,
                    ``issue_*``
=================== ============================ ===== ==================================

Bus pins lie on Metal4 and short-edge pins on Metal3. The bus groups west of
``clk_core`` are ``red_out`` and ``bank_req``, those east of it
``bank_rsp``, ``perm_out``, ``perm_in`` and ``red_in``. A pin over a bank
crosses it on TopMetal1 (2.28 um pitch). Over one bank 182 TopMetal1 tracks
less eleven supply straps carry the 112 or 117 pins above it, in one
direction only.

The gap between a slice's port edge and its bank row is where those pins
leave Metal4. Each needs a Metal4 stub, a Via4, a Metal5 jog of up to a
TopMetal1 pitch (more beside a supply strap) and a TopVia1, whose TopMetal1
landing keeps 1.64 um from the slice's TopMetal1 obstruction: about 5 um in
all. The global router places these jogs in gcells that lie wholly outside
both macros, and its gcells are 7.2 um tall, so the gap needs two of them
beside the stack, about 20 um. The setting is 20 um, which the row grid takes
to 20.34 um.

The short-edge pins sit at the north end of the west edge, next to the port
edge, at 0.84 um on Metal3 (y = 500 to 630 um of the slice). The channel
between two slices of a row is too narrow for their wires. With every slice's
short edge to the west, the east slice's 155 wires had to cross the line of
its port edge inside the 29.76 um gap, which holds 62 Metal2, 62 Metal4 and
13 TopMetal1 tracks (137), and the global route overflowed there at 218% of
what detailed routing can fill. Run 04 then moved 44 of the pins to the ends
of the port edge, which broke the rule that they sit on a short edge. Instead
each slice is now turned so that its short edge faces away from the other
slice of its row (see macro placement), and the gap carries no slice pin.

The short-edge wires then run upright beside the slice, in a side channel
at the die's west side or between the east slices and the east column. On
the top's signal layers the upright tracks are Metal2 and Metal4 at 0.48 um
and TopMetal1 at 2.28 um, 4.61 tracks per um. In the gap 111 wires on 137
tracks (81%) routed, and 155 (113%) did not. We give the 155 wires 60% of the
tracks, which also leaves room for the top's own routes to the strip's west
end:

  155 / 4.61 / 0.6 = 56.05 um, 56.16 um on the site grid.

The floorplan script counts the pins and reads the layer pitches, so the side
channel follows the slice's abstract. The global router cuts Metal2 and
Metal3 capacity only over the rows, and the side channels have none.

Outline
-------

========================================= ========== ====================================
Term                                      um         Note
========================================= ========== ====================================
west side channel                         56.16      derived above
two slice pitches                         2076.48
bank offset                               36.48      more than the 26.40 that the east
                                                     side channel needs past the gap
FIFO memory width                         702.83     rounded up to the site grid
core width                                2872.32    5984 sites
die width                                 2892.48    core and two margins of 10.08
die height                                2067.66    2892.48 / 1.4, rounded up to whole
                                                     rows
core height                               2044.98    margins of 11.34 (three rows)
========================================= ========== ====================================

The die is 2892.48 x 2067.66 um (1.399:1, 5.98 mm2, under the 6.0 mm2 that
the outline may take). The slices sit on the north and south core edges.
Each bank row's pin edge lies on a row boundary, so the north banks start at
y = 1202.04 um and the south banks end at y = 865.62 um. The centre strip
between them is 336.42 um (89 rows) tall. The east column spans
x = 2179.20 to 2882.40 um.

Macro placement
---------------

Each macro is found by its master and instance name and placed fixed at the
lower-left corner given below. Orientations follow from the pin edges read
from each LEF: the memories have all signal pins on the south edge, so a
memory facing south is R0 and one facing north is MX. The slice's port edge
is the edge of ``bank_req_valid`` (north in its own view), and its short
edge is the one edge that holds all its other signal pins (west). Each slice
is turned so that the port edge faces the strip and the short edge faces
the die's west side (slices 0 and 2) or the east column (slices 1 and 3).
The script stops if the short-edge pins are not at the end next to the port
edge, since they would then face away from the strip.

=================================== ====== ========== ========== =====================
Instance                            Orient x (um)     y (um)     Pins face
=================================== ====== ========== ========== =====================
``u_slice0``                        MX     66.24      1413.72    south, short edge west
``u_slice1``                        R180   1104.48    1413.72    south, short edge east
``u_slice2``                        R0     66.24      11.34      north, short edge west
``u_slice3``                        MY     1104.48    11.34      north, short edge east
``u_bank0.u_sram``                  R0     102.72     1202.04    south
``u_bank1.u_sram``                  R0     622.08     1202.04    south
``u_bank2.u_sram``                  R0     1140.96    1202.04    south
``u_bank3.u_sram``                  R0     1660.32    1202.04    south
``u_bank4.u_sram``                  MX     102.72     674.28     north
``u_bank5.u_sram``                  MX     622.08     674.28     north
``u_bank6.u_sram``                  MX     1140.96    674.28     north
``u_bank7.u_sram``                  MX     1660.32    674.28     north
``u_fifo.g_ram[0].u_ram.u_sram``    R0     2179.20    1617.84    south
``u_fifo.g_ram[1].u_ram.u_sram``    MX     2179.20    56.70      north
=================================== ====== ========== ========== =====================

Banks 0 and 1 lie under slice 0, banks 2 and 3 under slice 1, banks 4 and 5
over slice 2 and banks 6 and 7 over slice 3. The longest leg of the load
path runs along the strip, from the crossbar register opposite slice 1 or 3
to the request register beside bank 0 or 4, about 1.2 mm in x.

The first FIFO memory sits under the keep-out (its top 12.85 um below it),
the second over the band of rows for the ring node. We first placed them
beside the strip, north and south of its east end. That cut the east column
into pockets north and south of them, which the placer filled with strip
logic, and every wire from there passed the 102.72 um channel west of a
memory: global routing ended 14,452 tracks over capacity, most of them
around the south memory, and the worst slack at global routing was -7.2 ns.
With the memories at the column's ends the overflow fell to 1,172 tracks,
most of them in the slice channels (run 05, with a slice 1008.96 um wide).

Keep-out and rows
-----------------

The keep-out spans x = 2592.48 to 2892.48 um and y = 1767.66 to 2067.66 um.
It gets a placement blockage and a routing blockage on every routing and cut
layer, which also keeps the power grid out.

Rows are cut 10 um around every macro. They are then removed from the macro
bands west of the east column, so that the channels, the gaps and the west
column hold no cells and stay free for the slice buses, and from the east
column north of the first FIFO memory, which takes in the keep-out. Rows
remain in the centre strip, the east column between the memories and the
ring band, 1.68 mm2 in all.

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

The pin placer orders the pins within each span. Every port must match one
span, and the script stops on one that does not. The pins are then fixed, so
later steps keep them. The south pins face the ring band.

Power grid
----------

================= =========== ========= =========== ==================================
Layer             Width (um)  Pitch     Direction   Covers
================= =========== ========= =========== ==================================
Metal1            0.44        rows      east-west   rails of the strip and east column
Metal5            2.0         20.0      east-west   each memory, VDD first
TopMetal1         2.2         37.8      north-south die, not over slices or keep-out
TopMetal2         2.2         75.6      east-west   die, not over the keep-out
================= =========== ========= =========== ==================================

The TopMetal2 straps are the supply pins of the top. Over a slice they join
the slice's TopMetal1 supply pins directly. A routing blockage on TopMetal1
over each slice keeps the top's straps off the slice's own. A memory's
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north-south on Metal4,
``VDD!`` mostly within 39 um of the pin edge and ``VDDARRAY!`` over the
rest. The Metal5 straps at 20 um cross both parts and reach the TopMetal1
straps.

The top's share of the static IR drop is 1.5% (18 mV at 1.2 V). With the
TopMetal1 straps at 75.6 um, an early analysis on the estimated outline gave
1.16% on VSS, so we halved their pitch.

On the routed top of run 07 the flow's grid analysis gave a worst drop of
1.57 mV (0.13%) on VDD and 1.31 mV (0.11%) on VSS, both at clock buffers in
the strip and the east column. The estimate is static, at the typical
corner (1.2 V, 25 C), with wires extracted by the flow's rules. Every data
net and input toggles 0.2 times a clock cycle, about twice the usual figure
for control logic, because the crossbar, permute and reduction move new
sample data on most cycles, and clocks toggle twice a cycle. That gives
75.8 mW for the top: 24.5 mW in registers, 14.9 mW in gates, 10.8 mW in the
clock tree and 25.7 mW in the ten memories. The slices' timing views carry
no power, so their current is left out. It enters the slices' own TopMetal1
pins straight from the TopMetal2 straps. The sources are the analysis's
default bumps on the TopMetal2 straps, 70 um wide on a 140 um grid with one
in three for each net. Sign-off's drop check, which uses a simulated
workload, was not run.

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
still use those rows. The finish hook removes the regions from the final
database, because sign-off's placement check reads a region as a fence and
fails the repair and tree buffers in those rows (2,109 cells).

With a stand-in slice abstract, placed read slack (ns) was:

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

After routing with the slice's own abstract, the worst read path of each bank
keeps 1.003 (bank 0) to 1.195 ns (bank 2), extracted at the slow corner
(run 07).

Flat timing of the release build (``make cle_top-check-timing``, the top
with its four routed slices, functional mode, maximum RC at the slow corner
and minimum RC at the fast corner) gives the least slack of each bank's
load path over all four slices and all seven legs:

==== ================ ========================= ================ =========================
Bank Setup, slow (ns) Leg                       Hold, fast (ns)  Leg
==== ================ ========================= ================ =========================
0    +1.165           SRAM to capture           +0.154           return select to repeater
1    +1.105           SRAM to capture           +0.146           request to SRAM
2    +1.085           SRAM to capture           +0.139           request to SRAM
3    +1.017           crossbar to bank request  +0.154           request to SRAM
4    +1.191           SRAM to capture           +0.154           return select to repeater
5    +1.108           SRAM to capture           +0.154           return select to repeater
6    +1.060           SRAM to capture           +0.154           return select to repeater
7    +0.696           crossbar to bank request  +0.154           request to SRAM
==== ================ ========================= ================ =========================

Bank 7, at the east end of the south row, is the farthest. Its worst setup
path runs from slice 0's crossbar input register to the bank's request
register (``u_xbar.in_bank[1]`` to ``u_bank7.request_wdata[5]``), and its
worst hold at the fast corner is on the
return select leg (``u_xbar.select_data[12]`` to ``u_xbar.srsp_rdata[12]``)
and the request to SRAM leg. At the slow corner the worst hold of any bank
is +0.402 ns. The full report, every leg of all 32 bank-slice pairs at both
corners and the farthest bank's two paths, is
``build/checks/flat_timing/cle_top.rpt``.

Clock tree and routing
----------------------

The tree builder reads the slice clock pin's insertion delay from the slice's
timing view, so it drives that pin about that much earlier than the top's
own registers. In the release build the core clock reaches the slice pins at
1.05 to 1.13 ns and the top's registers at 1.85 to 2.07 ns at the slow
corner, and the slices' registers have a mean arrival of 1.96 to 2.05 ns,
against 1.96 ns for the top's (integration notes).

The global router cuts Metal2 by half and Metal3 by 0.3 over the rows only.
Before global routing the route hook puts an antenna diode
(``sg13g2_antennanp``) in the row nearest each slice input and beside each
top gate that a slice output drives, because the slice's own diffusion joins
the top's nets only through the slice pin on Metal4 or Metal3. Hold is
repaired with 0.15 ns in hand at global routing, and a second repair sees
the shift paths too (``flow/README.rst``). Global-route estimates read hold
into the symbol FIFO's SRAMs up to 0.11 ns optimistic at the fast corner, so
the ECO stage after routing extracts the wires with OpenROAD, as the
sign-off does, and repairs setup to 0.3 ns and hold to 0.1 ns on them before
fill (run 10). Before each setup repair every slice input that a top cell
drives gets a path delay limit of 4.9 ns, so that the top keeps within the
slice's 5.1 ns budget at every copy.

Status
------

The release build was laid out by these scripts and judged by the sign-off
(README). Placement, grid, macros, routing, antennas, DRC and LVS pass at
the top, every slice's short edge faces away from the other slice of its row,
and the twenty scan chains hold at most 772 flops (the floorplan and scan
check). The kit's extra DRC rules on the top are recorded in run 11. A
strict antenna deck on the merged GDS was not run.

Three-MAC derivative
--------------------

The derivative (``cle_slice_m3`` in ``cle_top_m3``) is laid out by the same
scripts and rules, so both outlines follow from the synthesized size alone.
The outlines, utilization and macro positions are those of the first full
pass (run 16), which the closure of run 17 kept. The load path figures are
from flat timing of the closed layout (run 17).

.. image:: img/cle_top_m3_placed.png
   :width: 560

The picture shows the placed top, with the slices, banks and symbol FIFO
memories named and the keep-out in the northeast corner.

The slice's floorplan starts at 52% utilization from the synthesized cell and
macro area, 359,673 um2 for 21,371 cells with the tap SRAM, on a 1.6:1 core.
That asks for 691,679 um2, which the site and row grid round to 2,191 sites
by 174 rows.

================ ====================== ======================
Figure           Two-MAC ``cle_slice``  ``cle_slice_m3``
================ ====================== ======================
core (um)        984.00 x 616.14        1051.68 x 657.72
die (um)         1004.16 x 638.82       1071.84 x 680.40
die area (mm2)   0.641                  0.729
floorplan util.  59%                    59%
routed util.     64%                    64%
================ ====================== ======================

The floorplan figure is read after the flops have become scan flops and
the tie cells are in, so it lies above the 52% that sets the core. The port
edge is the north long edge, the short-edge pins sit at its west end and
the tap SRAM lies on the south core edge, as in the two-MAC slice. The plan
estimated about 0.77 mm2 from the trial synthesis.

The top grows around the wider slices. Every term of the outline is the
script's own arithmetic on the slice abstract:

========================= ========== ======================================
Term                      um         Rule
========================= ========== ======================================
west side channel         56.16      155 short-edge pins at 4.61 tracks per
                                     um and 60% fill, rounded up to a site
slice pitch               1101.60    slice width and the 30 um gap, rounded
                                     down to a site (gap 29.76)
bank channel              134.16     half of the pitch less two banks
bank offset               52.32      banks centred under their slice
FIFO memory width         702.83
core width                3014.88    6,281 sites
die width                 3035.04    core and two 10.08 um margins
core height               2147.04    568 rows, from the 1.4:1 die
die height                2169.72
========================= ========== ======================================

The die is 6.585 mm2 against 5.939 mm2 for the two-MAC top (the plan
estimated 6.8 mm2). The centre strip is 362.88 um tall (336.42 um in the
two-MAC top), the bank rows start at y = 1266.30 um (north) and end at
y = 903.42 um (south), and the FIFO memories and the ring node stay in the
east column from x = 2321.76 um. The slices are placed at x = 66.24 and
1167.84 um, on the north and south core edges, in the orientations of the
two-MAC top. Between 219 and 220 of each slice's 259 port-edge pins lie
over a bank (229 in the two-MAC top), because the wider pitch widens the
bank channels. Rows cover 1.87 mm2. The 300 x 300 um keep-out takes the
northeast corner as before.

Utilization, by the flow's own report of cell and macro area over the core,
is 66% at floorplan and 68% routed (67% and 69% in the two-MAC top).

The bank strip is 6% longer, so the load path was timed again from flat
timing of the closed layout (``make cle_top_m3-check-load``, both levels
routed, functional mode, run 17). The least slack of each bank over its
four slices is:

==== ================ ================ ================ ================
Bank Setup, slow (ns) Hold, slow (ns)  Setup, fast (ns) Hold, fast (ns)
==== ================ ================ ================ ================
0    1.334            0.440            5.715            0.161
1    1.380            0.440            5.731            0.161
2    1.243            0.440            5.663            0.161
3    1.244            0.440            5.668            0.161
4    1.346            0.440            5.717            0.161
5    1.286            0.440            5.694            0.161
6    1.556            0.440            5.788            0.161
7    1.297            0.440            5.685            0.161
==== ================ ================ ================ ================

Every worst setup is on the leg from the SRAM to the bank's capture
register, which the bank regions keep short, so the farthest bank by slack
is bank 2 and not the east end of a row. The check lists bank 2's paths
(``build/checks/load/cle_top_m3.rpt``), the worst of each leg and slice:

=========== ============================== ========== =========== ==========
Slice       Leg                            Check      Corner      Slack (ns)
=========== ============================== ========== =========== ==========
0           SRAM to capture register (3-4) setup      slow        1.243
0           capture to crossbar select     setup      slow        5.987
            (4-5)
0           return select to repeater      hold       fast        0.174
            (5-6)
1           capture to crossbar select     setup      slow        5.599
1           return select to repeater      hold       fast        0.162
2           capture to crossbar select     setup      slow        5.336
2           return select to repeater      hold       fast        0.164
3           capture to crossbar select     setup      slow        4.926
3           return select to repeater      hold       fast        0.161
=========== ============================== ========== =========== ==========

The SRAM read of bank 2 takes 6.748 ns from ``A_CLK`` at 2.493 ns, and the
capture register's clock arrives at 2.400 ns in the next cycle, so the
read leg is bound by the memory and not by the wire. The crossbar leg to
the slices keeps at least 4.092 ns at the slow corner (bank 0 to slice 3).
Over the whole load, the request half included, the least setup slack is
1.023 ns on the request leg of bank 3. The bench measures the latency of 7
cycles on all 32 pairs.
