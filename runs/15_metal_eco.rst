15: STATUS bit 5 as a metal-only ECO of the top
===============================================

Release 1.3 adds ``STATUS`` bit 5, symbol word discarded, to release 1.2's
routed top, made from its spare cells and wired in Metal1 to Metal4. The
bit is set in every core cycle in which the symbol FIFO's write side
refuses an offered word (``any_word && !wr_live``) and is cleared by
writing 1 to it. The plan and its rules are in the specification (Changes
after the base layers). This run built it with ``make cle_top_eco-route``
and ``make cle_top_eco-finish`` on the release 1.2 build of this machine,
whose routed DEF and GDS of both levels matched the checksums of release
1.2's record (``make cle_top_eco-base``). The base figures come from
``make eco-paths-before`` on the same build.

.. figure:: ../doc/img/cle_top_eco_change.png
   :width: 600

   The 33 changed nets (selected) over the cells of the region that the
   change touched: the symbol FIFO's offer logic at the right, the
   register and the ``STATUS`` logic at the left.
   Drawn by ``make cle_top_eco-picture``.

The patch as gates
------------------

The stage finds the signals of the patch in the base by query, through
buffers and inverter pairs, and taps the nearest copy that has room for a
load:

============================== ======================== ============== ============
Signal                         Net of the base          Net tapped     Loads after
============================== ======================== ============== ============
lane 0 valid, complement       ``_03761_``              ``_03761_``    4
lane 1 valid, complement       ``_03769_``              ``_03769_``    5
lane 2 valid, complement       ``_03811_``              ``_03811_``    7
lane 3 valid, complement       ``_03837_``              ``_03837_``    4
chip word valid, complement    ``_03777_``              ``_03777_``    5
``wr_live``                    ``_03771_``              ``net14205``   6
write to ``STATUS``, low       ``_20975_``              ``_20975_``    4
``STATUS`` address decode      ``_19111_``              ``_19111_``    7
``ring_wdata[5]``              ``u_ring.ring_wdata[5]`` ``net7327``    7
answer bit 5 read term, low    ``_19317_``              ``_19317_``    1
============================== ======================== ============== ============

The write decode and the address decode were found from the next-state
logic of ``STATUS`` bit 1, and the read term on A2 of the ``o21ai`` that
drives ``u_cfg.core_rdata[5]``. The read term keeps one load, since the new
inverter takes the place of that A2 pin.

The patch takes 11 cells (specification, Changes after the base layers):
``any01 = nand(lane0_low, lane1_low)``, ``any23 = nand(lane2_low,
lane3_low)``, ``lanes_idle = nor(any01, any23)`` and ``event =
!((lanes_idle & chip_low) | wr_live)`` for the event; ``clear =
!clear_low``, ``keep = nand(clear, wdata5)``, ``next_low = !((bit & keep) |
event)`` and ``next = !next_low`` into the register; ``read5 = !read_low``
and ``read_low_new = !((bit & status_address) | read5)`` onto A2 of the
answer's ``o21ai``.

The register takes the clock leaf ``clknet_leaf_293_clk_core`` (5 sinks
before, 6 after, against the limit of 8), the core reset from ``net13911``
and the scan enable from ``net5615`` (8 loads after). It goes into the
chain after ``u_chan.chip_pos[8]`` and before ``u_chan.chip_pos[0]``, both
on that leaf. No tie cell was left without a load.

Spares used
-----------

Each cell is the nearest free one of its kind in a group that was complete,
measured from a target, the mean of the points that the cell connects to.
From the second attempt's log::

    eco: 74 of 74 spare groups free
    eco: passed over: spare_g066_reg0
    eco: spare_g066_reg1    for reg  53.6 um from its target
    eco: clock leaf clknet_leaf_293_clk_core, 5 sinks before, 101.9 um
    eco: scan chain u_chan.chip_pos\[8\]$_DFFE_PP0P_ -> new register -> u_chan.chip_pos\[0\]$_DFFE_PP0P_ (same leaf: 1)
    eco: 11 spares used, 33 nets changed, ties left without loads:

===== ==================== ==================== ===================== ===============
Group Instance             Cell                 Use                   Distance (um)
===== ==================== ==================== ===================== ===============
37    ``spare_g037_inv1``  ``sg13g2_inv_1``     read5                 51.1
37    ``spare_g037_aoi0``  ``sg13g2_a21oi_1``   read_low_new          67.3
47    ``spare_g047_nand0`` ``sg13g2_nand2_1``   any01                 71.0
47    ``spare_g047_aoi0``  ``sg13g2_a21oi_1``   event                 7.3
66    ``spare_g066_reg1``  ``sg13g2_sdfrbpq_1`` the bit               53.6
66    ``spare_g066_inv1``  ``sg13g2_inv_1``     clear                 86.0
66    ``spare_g066_nand0`` ``sg13g2_nand2_1``   keep                  20.8
66    ``spare_g066_aoi0``  ``sg13g2_a21oi_1``   next_low              34.9
66    ``spare_g066_inv0``  ``sg13g2_inv_1``     next                  38.8
69    ``spare_g069_nand0`` ``sg13g2_nand2_1``   any23                 151.4
69    ``spare_g069_nor0``  ``sg13g2_nor2_1``    lanes_idle            61.4
===== ==================== ==================== ===================== ===============

The NAND2 of lanes 2 and 3 sits farthest from its target, and its leg
from ``_03811_`` is the one that costs setup (Timing). The four groups now
lack a kind of cell each, and 70 of the 74 groups stay complete.

Nets and layers
---------------

The ECO changed 33 nets: the 11 new ones (``eco_status_discard``,
``eco_discard_any01``, ``eco_discard_any23``, ``eco_discard_lanes_idle``,
``eco_discard_event``, ``eco_status_clear``, ``eco_discard_keep``,
``eco_discard_next_low``, ``eco_discard_next``, ``eco_read_bit5`` and
``eco_read_bit5_low``) and 22 existing nets whose pins changed:

- the ten taps of the table above, the read term among them
- the clock leaf, the reset copy ``net13911``, the scan enable copy
  ``net5615`` and the scan link ``u_chan.chip_pos[8]``
- eight tie nets that lost loads (``spare_g037_low0``, ``low1``,
  ``spare_g047_low0``, ``low1``, ``spare_g066_low0``, ``low1``, ``low3``
  and ``spare_g069_low0``)

Only these nets were routed, with the router's incremental global and
detailed route, in Metal1 to Metal4, and antennas were cured in metal. The
routing ran in a scratch copy in which every other net with wires near the
change was held as special wiring, and the changed nets' wiring was then
spliced into the edited DEF, where every other net keeps its lines as in
release 1.2::

    eco: wires held within 1994.4 563.7 2586.2 1141.1 um
    eco: 12308 nets held as 249291 special shapes
    eco: 0 rule violations, 2 wiring faults on the spliced layout, 2 on the base

The two wiring faults are Metal1 loops of the base on nets that the change
leaves alone (``_00339_`` at 226.08, 1090.74 and ``_00862_`` at 2044.32,
905.52). The spliced layout was extracted with OpenROAD and the kit's rules
and timed at each corner and mode, with no miss.

Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Via4, Metal5,
TopVia1, TopMetal1, TopVia2, TopMetal2, the power grid and every base layer
stay release 1.2's. As a one-off check outside the flow, the merged GDS of
both tops were compared with KLayout, layer by layer through the hierarchy:
only those seven drawing layers differ, and every cell, macro and slice
instance has the same master and placement in both.

The frozen check of the ECO's sign-off configuration (``signoff run
signoff/cle_top_eco.toml --only frozen``) gave on this build:

================================== ==========
Figure                             Value
================================== ==========
``cells_added``                    0
``cells_removed``                  0
``cells_resized``                  0
``cells_moved``                    0
``nets_rerouted``                  33
base layers, ports, pins, outline  0 changes
================================== ==========

The sign-off's ``equiv`` (against the netlist synthesized from the patched
RTL) and ``rtl`` (against the patched RTL) passed on the ECO'd netlist in
runs of their own. As before, 76 of 17,366 compare points of ``rtl`` rest on
20,000 random cycles. Both paired ``spare_g066_reg1`` with
``u_cfg.status_discard``, whose name it does not carry, since they match
registers by function (design review E10).

Timing
------

Worst slack of the whole top, from the flow's extraction of the base
(``make eco-paths-before``) and of the ECO'd layout (``make
cle_top_eco-route``):

===== ====== ====== ========= =========
Mode  Corner Check  Base (ns) ECO (ns)
===== ====== ====== ========= =========
func  slow   setup  +0.8013   +0.7502
func  fast   hold   +0.1553   +0.1553
shift slow   setup  +2.9207   +2.9207
shift fast   hold   +0.1553   +0.1553
===== ====== ====== ========= =========

Neither layout breaks a transition, load or fanout limit. The worst path
through each changed net in the functional mode, setup at the slow corner
and hold at the fast one (ns; new nets have no base figure, and untimed
nets are the ties, the clock leaf and the scan enable, whose case analysis
holds it):

============================ ========== ========= ========== =========
Net                          Setup base Setup ECO Hold base  Hold ECO
============================ ========== ========= ========== =========
``_03761_``                  +1.450     +1.186    +0.431     +0.469
``_03769_``                  +1.375     +1.186    +0.433     +0.459
``_03777_``                  +1.954     +1.809    +0.499     +0.543
``_03811_``                  +1.131     +0.750    +0.579     +0.626
``_03837_``                  +1.859     +1.464    +0.489     +0.548
``_19111_``                  +2.678     +2.184    untimed    untimed
``_19317_``                  +2.770     +2.326    +0.416     +0.492
``_20975_``                  +1.982     +1.523    +0.709     +0.790
``u_chan.chip_pos[8]``       +3.313     +3.080    +0.201     +0.234
``net5615``                  untimed    untimed   untimed    untimed
``net7327``                  +5.576     +5.481    untimed    untimed
``net13911``                 +2.354     +2.286    +1.707     +1.582
``net14205``                 +2.171     +2.068    +0.668     +0.688
``clknet_leaf_293_clk_core`` untimed    untimed   untimed    untimed
eight tie nets               untimed    untimed   untimed    untimed
``eco_status_discard``                  +6.545               +0.273
``eco_discard_any01``                   +3.799               +0.753
``eco_discard_any23``                   +3.660               +0.692
``eco_discard_lanes_idle``              +3.660               +0.692
``eco_discard_event``                   +3.660               +0.564
``eco_status_clear``                    +2.298               +0.813
``eco_discard_keep``                    +2.298               +0.813
``eco_discard_next_low``                +2.298               +0.348
``eco_discard_next``                    +2.298               +0.348
``eco_read_bit5``                       +2.326               +0.492
``eco_read_bit5_low``                   +2.326               +0.350
============================ ========== ========= ========== =========

The top's setup loss is the symbol FIFO's merge path from
``u_permute.cap_valid[2]`` to ``u_fifo.g_merge[8].word[14]``, through the
lane 2 complement ``_03811_``, which went from 6 to 7 loads and took a long
leg to group 69 (design review E9). It is accepted with its positive slack,
since a repair would add cells. The hold of ``eco_status_discard`` is its
scan link into ``u_chan.chip_pos[0]``, +0.273 ns in both modes at the fast
corner with the wire alone.

What failed on the way
----------------------

The router moved other nets' wires to make way for the changed nets, with
those nets under ``dont_touch`` or not. A first trial moved three nets, and
one with the changed nets held to Metal3 moved thirteen. Each moved net
would have changed masks and timing that the ECO does not account for, so
the stage now routes in the scratch copy with the neighbours held and
splices the changed nets alone (design review E6).

The first attempt took the nearest spare register, ``spare_g066_reg0``
(38.9 um from its target). The router left one Metal2 short at 2205.02,
761.32 to 2205.22, 761.61 um, over that register. The base route runs
``_11124_`` in Metal2 at x = 2205.12 um from y = 755.16 to 787.50 um along
the register's open ``Q`` pin, and with that wire held the pin cannot be
reached. The attempt ended with::

    eco: 1 route violations, at spare_g066_reg0; the next attempt passes them over

The second attempt passed it over, took ``spare_g066_reg1`` of the same
group and routed with no violation after its first iteration. The first
attempt had changed 34 nets, because ``spare_g066_reg0`` is tied from two
tie nets and took its reset from another copy (design review E7).

With the changed nets held to Metal3, the frozen check still found four
changes on each of Via3 and Metal4. Four existing nets lost a Via3 when
the router laid their wiring again, as the check's Metal4 item gave::

    layer/Metal4: 4 changes: _03811_ (Via3_XY gone from 2469.6 984.48), _03837_ (Via3_XY gone from 2469.12 969.78), _19111_ (Via3_XY gone from 2150.4 882.84), net7327 (Via3_XY gone from 2126.4 917.7)

The limit saved no mask, so the stage routes in Metal1 to Metal4 (design
review E8).

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/cle_top_eco.toml --record`` on this build, the
ECO's bench and faults included, wrote the configuration's figures to
``runs/signoff.csv``::

    PASS  frozen       12 of 12 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  lvs          12 of 12 items passed, 985 s
    PASS  faults       2 of 2 items passed, 126 s
    FAIL  mutants      1 of 2 items passed, 289 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: ... power_mw=78.944 period_ns=8.5106 setup_slack_ns=0.75175 hold_slack_ns=0.15535 ...
    SIGNOFF FAIL cle_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, record

The mutant draw and its six survivors are those of release 1.2's top, and
the row ``cle_top_eco:mutants:all`` of ``tb/pending`` now lists the miss.
The sign-off's setup slack, +0.752 ns, is within 2 ps of the flow's
+0.750 ns. The kit's extra DRC rules pass on the ECO'd GDS as well
(``make cle_top_eco-drc-full``, 50 minutes, drc PASS).

The ECO'd top's spare check (``make cle_top_eco-check-spares``) finds 70 of
74 groups complete. With groups 37, 47, 66 and 69 no longer complete, the
largest distance from a register to a complete group grows from 137.9 to
214.8 um, and 167 registers lie beyond 150 um; the check reports them as
notes.

Not run or open
---------------

- The verdicts of the clean-clone run of the release commit are in
  ``runs/signoff/v1.3.txt``: the ECO'd top ends SIGNOFF OPEN on the mutant
  row alone, with the same figures as above, and its DEF and GDS equal
  this build's byte for byte.
- The stage's own bad-input targets (``make check-eco-base-bad``,
  ``make check-eco-stage-bad``), ``make eco-bench-old`` (four runs fail on
  release 1.2's RTL, on bit 5) and ``make eco-probe`` (22 of 22 runs
  pass) ran on this build; ``make signoff`` does not run them.
- A strict antenna deck and metal density were not run on the ECO'd top.
