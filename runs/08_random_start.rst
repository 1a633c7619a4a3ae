08: gate-level runs from a random start
=======================================

The first whole sign-off of the top (layouts of run 07) failed ``gatesim``
on the synthesized netlist from random start 1 only::

    FAIL  gatesim      15 of 22 items passed, 426 s
        fail synth/test=workload: fails from seed1: BENCH FAIL [38764394] workload:
             symbol port word 80007fff, expected ff75ff9c (kind 0, 2250 words pending)

The RTL failed the same way from random starts 1 to 3, and passed from 4
to 6, so the netlist was not at fault. The core reset synchronizer can
itself start at 0, so the synchronized reset is low from time zero and never
falls. A register with an asynchronous reset on a free-running clock still
clears at its first edge in reset, but one on a gated clock whose gate stays
shut in reset keeps its start value. Two such values were read later: the
correlator sums of a slice (the first symbol of each channel came out
saturated) and vector registers that a run read before writing.

The correlator now starts every sum afresh on the first chip after reset,
and each vector register's clock gate opens during reset. The ring port
check of the bench judged the first ring reset at its first edge, which no
register can meet from a random start; it now waits for the second edge, as
the core and symbol ports already did.

========================================== ============ ============
Runs of the bench, zero start plus random  Before       After
starts 1 to 10 (11 runs each)
========================================== ============ ============
passing                                    74 of 121    121 of 121
========================================== ============ ============

Both levels were then built again from the changed RTL and signed off anew
(``runs/signoff/``).
