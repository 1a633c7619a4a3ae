03: slice with the platform's views, to abstracts
=================================================

The committed slice RTL was synthesized to 18,559 cells (2,321 registers,
319,584 um2 with the SRAM), which sets a core of 992.16 x 619.92 um and a die
of 1012.32 x 642.60 um at 52% starting utilization. The run went from
synthesis to the abstract views in about one minute on 8 threads.

After placement, with scan flops, the clock gate cells, 5% derates and the
setup uncertainty, and with ideal clocks, the worst path at the slow corner
is a correlator accumulator::

    u_corr.g_channel[0].acc_i[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.888    6.456    1.432 (MET)

The flow's skew report reads 0.92 ns because it counts the clock gates,
which the tree reaches earlier than the registers. The tree builder reports
a latency of 1.04 to 1.14 ns and 98 ps of skew between registers (207 ps by
the timer with derates). Hold repair added 121 buffers over the
clock tree and routing stages. Global routing ended without overflow, antenna repair
added 35 jumpers, and detailed routing ended with no violation.

====================== ========= ========= =========
Figure                 Placed    Routed    Final
====================== ========= ========= =========
WNS (ns)               +1.432    +1.559    +1.492
hold (ns)              +0.018    +0.101    +0.065
cells                  21,910    n/a       n/a
area (um2)             379,131   387,381   387,381
====================== ========= ========= =========

With the port delay entries added to a scratch copy of the configuration,
the sign-off's early checks passed (sdc 20 of 20, constrained 19 of 19,
exceptions 3 of 3). The committed configuration has no port entries yet, and
without them the sdc check fails on every port. Static drop, the GDS against
the decks, and the full sign-off were not run.
