16: first full pass of the three-MAC derivative
===============================================

The derivative is the released design built with ``CLE_MACS_PER_SLICE`` at
3, from release 1.3's patched copy (``make eco-sources``), as two levels of
its own: ``cle_slice_m3`` and ``cle_top_m3`` around four copies of it. This
run took both levels from synthesis to GDS with the released scripts and
rules, judged each with ``signoff run`` in both modes at all corners, and
ran the project's checks on them. Nothing was tuned for the derivative. All
layout ran with eight threads. The figures below are from the development
build of this pass: the flow logs, ``signoff run`` of each level (its
figures are in ``runs/signoff.csv``) and ``make m3-checks``. The pass was
then rebuilt from an empty build folder on another machine with the same
scripts. Its routed DEF and GDS gave the same figures, both sign-off runs
matched the recorded figures (record 16 of 16 and 17 of 17), and the
excerpts in ``signoff/m3_*.txt`` are from that rebuild, with the checksums
of all four files in ``signoff/m3_checksums.txt``.

Flow changes
------------

The flow needed three changes, all shared with the two-MAC levels:

- A level may take its hooks from another level (``hook_level``) and find
  a hardened block in a build folder of another name (``block_level``), so
  that ``cle_top_m3`` places the module ``cle_slice`` from
  ``build/cle_slice_m3``. Synthesis reads each level's Verilog defines.
- The tree's early SRAM clocks (release 1.2) moved each SRAM's leaf buffer
  to the net one level up. At the derivative top, bank 2's leaf buffer had
  already filled ``clknet_leaf_97_clk_core`` when bank 6's came to it, and
  the stage stopped. A full net now sends the leaf buffer one more level up.
- ``make signoff`` checks the ECO'd top of release 1.3 against the
  checksums of its own record as well as release 1.2's base.

With these changes the two-MAC levels and the ECO were rebuilt in the same
build folder. The routed DEF and GDS of ``cle_slice`` and ``cle_top``
equal release 1.2's checksums, and those of ``cle_top_eco`` release 1.3's
(``make cle_top_eco-release-check``; ``check-eco-release-bad`` fails on a
changed checksum).

Sizes and outlines
------------------

==================== ============ ============ ============ ============
Figure               cle_slice    cle_slice_m3 cle_top      cle_top_m3
==================== ============ ============ ============ ============
synthesized cells    18,146       21,370       24,773       24,845
placed cells         22,517       26,359       40,075       40,775
die (um)             1004.16 x    1071.84 x    2882.88 x    3035.04 x
                     638.82       680.40       2060.10      2169.72
die area (mm2)       0.641        0.729        5.939        6.585
==================== ============ ============ ============ ============

The two-MAC columns are release 1.2's sign-off figures. The trial synthesis
of the plan gave 21,668 slice cells. Both outlines follow from the rules at
the synthesized size (floorplan notes, Three-MAC derivative): the slice's
1.6:1 core at 52% of 359,673 um2, and the top grown around it to a slice
pitch of 1101.60 um, bank channels of 134.16 um and a 1.4:1 die.

Placement, tree and routing
---------------------------

============================== ================= ==================
Stage, slow corner             cle_slice_m3 (ns) cle_top_m3 (ns)
============================== ================= ==================
placement, before any repair   +0.304            -0.955
after tree and its repair      +0.306            +0.817
after global route and repair  +0.514            +0.985
last ECO round, extracted      +0.354            +0.989
============================== ================= ==================

Placement times ideal clocks before any repair. The top's worst path
there runs from the ``smp_valid`` input (4.25 ns port budget) through the
sample writer's window compare to ``u_writer.smp_ready``, where a nand2
and a nor2 each drive a long wire (0.083 and 0.112 pF, slews of 0.41 and
0.73 ns). The repairs after the tree met it, and the same endpoint is the
top's worst at the end (+0.989 ns). Before detailed routing both levels were
well inside 5% of the period. The slice's worst path is the MAC product
(``g_mac[0].u_mac.product_iq[22]``), with the tap register now feeding
three MACs, 0.13 ns tighter than the two-MAC slice's +0.483 ns.

The global route left 2 gcell edges over the adjusted capacity by 2
tracks in the slice and 5 edges by 8 tracks at the top, all with free
tracks (the two-MAC top had 21 edges by 21 tracks). Detailed routing ended
with no violation at either level. Hold ended at +0.099 ns (slice) and
+0.160 ns (top) at the fast corner after the ECO rounds.

The clock trees, by the clock report at the slow corner: ``clk_core`` at
the top 2.560 ns mean arrival with 0.257 ns skew over 4,603 registers,
and 1.390 ns with 0.133 ns skew in the slice. Clock slew is at most 101 ps
at the typical corner (150 ps allowed).

Scan chains: 18 core chains of 843 or 844 flops, 105 on ``clk_sym`` and
129 on ``clk_ring``, each entering a slice from a top flop with no latch.
One pattern shifts in 844 cycles of 40 ns, 33.76 us against 30.88 us for
the two-MAC top. The shift simulation passed through all 20 chains.

Spare cells: 34 groups in the slice (442 cells, 1.7% of logic, largest
register distance 131.2 um), 67 at the top (871 cells, 2.2%, 148.3 um).

Sign-off
--------

========================= ============================ ============================
Check                     cle_slice_m3                 cle_top_m3
========================= ============================ ============================
verdict                   SIGNOFF PASS, 29 checks      SIGNOFF OPEN, 29 checks pass
setup, slow, func         +0.355 ns                    +0.989 ns
hold, fast                +0.099 ns                    +0.160 ns
setup, slow, shift        +26.774 ns                   +3.184 ns
cycles per chip, latency  10.65, 7                     10.65, 7
coverage, lines/branches  99.4 / 98.2 %                99.5 / 98.1 %
mutants, all/control      93.3 / 90 %                  83.3 / 75 %
power, typical            15.45 mW                     91.86 mW
IR drop                   0.025 %                      0.047 %
DRC, LVS, router          none                         none
========================= ============================ ============================

The slice passes every check. In its first run the record check had no
row to compare and wrote its figures (``--record``); the rebuild's run
compared them. Its mutant draw leaves out the ALU, which
the two-MAC slice's own check draws and which ten of thirty mutants took at
three MACs, crowding out the third MAC. With that reason in the
configuration, the draw takes in the third MAC and accumulator.

The top misses two checks. In its first run they ended SIGNOFF FAIL, and
once both were listed as open items in ``tb/pending``, SIGNOFF OPEN:

- Layout, antenna: one net. ``net7560``, the broadcast ``issue_uop[41]`` to
  ``u_slice0`` and ``u_slice2``, reaches a cumulative area ratio of 218.02
  against 200 on Metal4 at ``u_slice0``'s pin. Each slice input has an
  antenna diode in its nearest row, but the sign-off credits none to that
  Metal4 segment, so that diode joins the net only above it. The router's
  antenna repair after global routing found 35 nets at risk and inserted
  one diode, and its check after detailed routing passed every net. It is
  listed in ``tb/pending`` and left to the closure pass.
- Function, mutants: 25 of 30 against the bar of 26 (open in ``tb/pending``).
  The survivors are the ECO'd top's, less the first accumulator's reset,
  which the derivative's draw did not take.

Its levels check read the slice's PASS on the same GDS, and its goals of
at most 11 cycles per chip and a latency of 7 pass.

Project checks
--------------

``make m3-checks`` passed every check and every bad-input target:

- Flat timing with the four slices: setup +0.354 ns (inside ``u_slice0``,
  as in the slice alone), hold +0.099 ns; in shift mode +3.183 and
  +0.337 ns.
- Load return path, all 32 bank-slice pairs: least setup +1.242 ns (bank
  2, its SRAM to its capture register), least hold +0.161 ns at the fast
  corner. The crossbar leg keeps at least 4.188 ns.
- Slice budgets at all four copies: worst late delay 3.789 ns against
  5.1 ns, least early 0.035 ns, worst input slew 1.074 ns against
  1.263 ns, worst output load 0.276 pF against 0.30 pF.
- Floorplan rules of both levels, clock reports, four-state reset check on
  the patched RTL at three MACs and on both routed netlists, spare lists.

Probe
-----

The probe now reads every accumulator (design review D4). On the two-MAC
RTL it still passes all 22 runs (``make bench-probe``). At three MACs
(``make bench-probe-m3``) it passes all 22 runs of the three-MAC top's run
list. ``make bench-probe-m3-bad`` put each of its ten faults into a copy of
the patched RTL, and the probe failed on every one:

==================== ============ ==========================================
Fault                Runs failed  First probe failure
==================== ============ ==========================================
``cap_perm``         2            permute_output
``acc_q``            22           reset_accumulator
``acc_third``        22           reset_accumulator, slice 0 accumulator 2
``v5_clock``         14           edge_vector
``rd_req_sync``      22           reset_fifo_write
``wr_req_sync``      22           reset_fifo_read
``fifo_clock``       22           edge_fifo_ram
``bank_clock``       22           edge_bank
``reduce_gate``      12           reduce_output
``vector_reset``     22           reset_vector
==================== ============ ==========================================

Power and energy
----------------

Power is the sign-off's, at the typical corner over the sustained workload
run, the slices at their own run's power:

=================== =============== =============== ======================
Engine              Power (mW)      Cycles per chip Energy per chip (nJ)
=================== =============== =============== ======================
two-MAC (1.2, 1.3)  78.9            15.99           10.74
three-MAC           91.9            10.65           8.33
=================== =============== =============== ======================

Energy per chip is power times the cycles per chip at 8.5106 ns. The
three-MAC engine draws 16% more power for 50% more chips per cycle, so
each chip costs 22% less energy. Each slice draws 15.45 mW against
12.61 mW.

Continuous integration
----------------------

CI adds two checks: the three-MAC top's bench (``bench-cle_top_m3``) and
the three-MAC slice's function check with mutants and coverage
(``function-cle_slice_m3``). The first ``.ci/run`` on a fresh clone of
e3f0f6a passed all 11 checks in 619 s, but ``bench-cle_top_m3`` took 1 s.
Its log shows why:

::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL cle_top_m3 (not signed off): 1 passed; not run: design, bench, ...

The command's list of checks held bare commas, which the test macro read
as argument separators, so only the lock check ran. With the list written
as the function checks write theirs (a762b47), a fresh clone of a762b47
with an empty ``HOME`` on 15 cores ran:

========================== ========= ===========
Check                      Verdict   Seconds
========================== ========= ===========
lock                       PASS      1
function-cle_top           PASS      121
function-cle_top_eco       PASS      129
function-cle_slice         PASS      111
bench-cle_top_m3           PASS      80
function-cle_slice_m3      PASS      122
flow-cle_slice             PASS      19
equiv-cle_slice            PASS      9
early-cle_slice            PASS      29
early-cle_top              PASS      158
project-checks             PASS      3
whole ``.ci/run``          11 of 11  785
========================== ========= ===========

The derivative's layouts, its top's mutants and ``make m3-checks`` run in
``make signoff-m3``, outside CI.

Not done
--------

The die-area goals are not in the derivative's limits yet; they are the
outlines above. A strict antenna deck and metal density were not run on
the derivative. The kit's extra DRC rules did run: in the slice's own
sign-off, and on the top's GDS outside the slices by ``make
cle_top_m3-drc-full``, which passed in 3,322 s (``signoff/m3_drc_full.txt``). The top's antenna breach and mutant bar stay open for the
closure pass. Weaknesses seen in this pass and not yet acted on:

- The top's control draw passes at 75% (bar 70%), but its five survivors
  (``mac_enable`` of slice 3 stuck at 1, the slice-value answer load, bank
  address generator 0's load term, the FIFO's clear acknowledge term and
  slice 2's ``acc_step`` without reset) are the two-MAC top's and have no
  test of their own.
- The top's spare cells reach every register within 148.3 um, 1.7 um
  inside the 150 um rule.
- The scan check holds the derivative's chains to a spread of 1% of the
  longest, a rule of the project's own, not of the plan.
- Nothing checks that the two builds keep the same module and instance
  names beyond the sign-off's own design check of each.
