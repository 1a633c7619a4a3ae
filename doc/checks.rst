Tinian-CLE project checks
=========================

The sign-off command judges each level on its own. These checks cover what it
leaves out: timing across the hierarchy, the scan chains, unknown states after
reset, the clock figures by level, and the floorplan and scan targets of the
specification. They read what the flow has built and build nothing. A missing
input, a line that cannot be read or a crash fails the check, and every check
ends with a ``NAME: PASS`` or ``NAME: FAIL`` line and a non-zero exit on
failure. Results land in ``build/checks/``. The tools behind each target are
named in ``tools/checks.mk``.

============================ ================================ =============================================
Make target                  Script                           Result
============================ ================================ =============================================
``LEVEL-check-views``        ``scripts/final_views.tcl``,     ``views/LEVEL/LEVEL.v``, ``LEVEL.spef``,
                             ``flow/extract.tcl``             ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
``LEVEL-check-timing``       ``scripts/flat_timing.tcl``      ``flat_timing/LEVEL.rpt``
``TOP-check-load``           ``scripts/load_latency.tcl``     ``load/TOP.rpt``
``check-load-bad``           ``scripts/load_latency.tcl``     ``load/bad.log``
``cle_top-check-budget``     ``scripts/budget_check.tcl``     ``budget/cle_top.rpt``
``check-budget-bad``         ``scripts/budget_check.tcl``     ``budget/bad.log``
``check-conditions-bad``     ``scripts/budget_check.tcl``     ``budget/bad_conditions.log``
``check-bench-runs``         ``scripts/bench_runs.py``        printed
``check-bench-runs-bad``     ``scripts/bench_runs.py``        printed
``bench-probe``              ``tb/cle_probe.sv``              ``bench/probe/`` under the bench folder
``bench-probe-bad``          ``scripts/probe_faults.py``      ``bench/probe-bad/`` under the bench folder
``bench-probe-m3``           ``tb/cle_probe.sv``              ``bench/probe-m3/`` under the bench folder
``bench-probe-m3-bad``       ``scripts/probe_faults.py``      ``bench/probe-m3-bad/`` under the bench folder
``LEVEL-check-scan``         ``scripts/scan_chains.py``       ``scan/LEVEL.log`` and ``scan/LEVEL.sim.log``
``check-scan-balance-bad``   ``scripts/scan_chains.py``       ``scan/balance_bad.log``
``check-xprop``              ``scripts/xprop_tb.sv``          ``xprop/rtl.log``
``cle_top-check-xprop``      ``scripts/xprop_tb.sv``          ``xprop/netlist.log``
``LEVEL-check-clocks``       ``scripts/clock_report.tcl``     ``clocks/LEVEL.rpt``
``LEVEL-check-floorplan``    ``scripts/floorplan_check.tcl``  ``floorplan/LEVEL.log``
``check-floorplan-bad``      ``scripts/floorplan_bad.tcl``    ``floorplan/bad.log``
``check-floorplan-m3-bad``   ``scripts/floorplan_moved.tcl``  ``floorplan/LEVEL_bad.log``
``LEVEL-check-spares``       ``scripts/spare_list.py``        ``spares/LEVEL.spares.csv``,
                                                              ``spares/LEVEL.log``
``check-spares-bad``         ``scripts/spare_list.py``        ``spares/bad_group.log``,
                                                              ``spares/bad_output.log``
``check-spares-share-bad``   ``scripts/spare_list.py``        ``spares/bad_share.log``
``cle_top_m3-check-*``,      as for ``cle_top`` and           as for those levels, under ``cle_top_m3``
``cle_slice_m3-check-*``     ``cle_slice``                    and ``cle_slice_m3``
``check-xprop-m3``           ``scripts/xprop_tb.sv``          ``xprop/rtl_m3.log``
``TOP-check-antennas``       ``scripts/slice_antennas.tcl``,  ``antenna/TOP.log``, ``antenna/TOP.csv``
                             ``scripts/slice_antennas.py``
``check-antennas-bad``       ``scripts/slice_antennas.tcl``   ``antenna/bad/cle_top_m3.log``
``check-names``              ``scripts/name_check.py``        ``names/products.log``
``check-names-bad``          ``scripts/name_check.py``        ``names/bad.log``
``check-handoff-m3``         ``scripts/handoff_check.py``     ``handoff/handoff_m3.log``
``check-handoff-m3-bad``     ``scripts/handoff_check.py``     ``handoff/bad.log``
``m3-checks``                every check of the three-MAC     as above
                             levels
``check-ci``                 the slice's floorplan, the bad   as above
                             settings, the RTL reset check
                             and the bench run lists
============================ ================================ =============================================

``LEVEL`` is ``cle_slice`` or ``cle_top``, and ``TOP`` is ``cle_top`` or
``cle_top_m3``. The three-MAC levels ``cle_slice_m3`` and ``cle_top_m3``
take every check of the two-MAC levels (see The three-MAC derivative). A
target of the top runs the slice's views or checks first where it needs
them.

The checks of release 1.3's ECO'd top (``cle_top_eco``) are no longer part
of ``make checks``, since STATUS bit 5 is now in the RTL and both products
are laid out anew. They run with the ECO at commit 1c1a378 (tag ``v1.4``),
and their results are in the release 1.3 and 1.4 run records in
``runs/signoff/``.

Routed views
------------

The flow keeps no routed netlist or SPEF, so ``final_views.tcl`` writes the
netlist from ``final/LEVEL.odb`` without filler cells, and ``extract.tcl``
extracts ``final/final.def`` with OpenROAD and the kit's rules, as the ECO
stage and the sign-off do. The kit has one set of rules, so the slow corner
takes the nominal capacitance times 1.12 (maximum RC) and the fast corner
times 0.88 (minimum RC), as the sign-off times them.

Flat timing
-----------

``flat_timing.tcl`` reads the level's netlist and those of its hardened
blocks, links the top with its hierarchy, and reads, for each scene, the
top's SPEF of that corner and one copy of the slice's under each of
``u_slice0`` to ``u_slice3``. The
slices' SRAMs come in by their own Liberty views, and the slices' abstracts
are not read. Four scenes are timed: the functional and shift constraints,
each at the slow and fast corner, with the derates and uncertainty of the
constraint files and propagated clocks.

The report gives WNS and TNS for setup and hold in each scene. For the
functional mode at both corners it lists the worst setup and hold slack of
each leg of the load path, for all 32 bank-slice pairs:

==== ============================================================
Leg  From and to
==== ============================================================
0-1  slice request register to crossbar input register
1-2  crossbar input register to bank request register
2-3  bank request register to SRAM inputs
3-4  SRAM output to capture register
4-5  capture register to return select register
5-6  return select register to return repeater
6-7  return repeater to slice return register
==== ============================================================

The registers of one lane are picked by their bit index. The farthest bank is
taken as the one whose load path has the least setup slack at the slow corner
over all slices and legs, and the report gives the full paths of its worst
setup leg (slow) and worst hold leg (fast). The check fails on negative
setup or hold slack in any scene, and on a leg with no path.

Not checked: crosstalk, and the load path in shift mode.

Seen to fail: the slice's SPEF with its capacitance unit raised twentyfold
(``*C_UNIT 20 PF``, given by ``CHECK_VIEWS``) gave -66.8 ns setup at the slow
corner and -0.43 ns hold, and FAIL.

Load return path
----------------

``load_latency.tcl`` reads the views of flat timing in the functional mode
at the slow and fast corners and times the second half of a load, from a
bank's SRAM read data (edge 3) to a slice's return register (edge 7), legs
3-4 to 6-7 of the table above. Each leg ends at the data pins of its
registers, so that a path along the scan chain between two of its register
groups does not stand in for it. For each of the 32 bank-slice pairs the
report gives the worst setup and hold slack at each corner with the leg that
set it, and the slack of the crossbar leg (4-5) apart, since it is the one
leg that depends on both the bank and the slice. The farthest bank is the one
with the least setup slack at the slow corner. Its worst setup and hold path
to each slice and its crossbar leg to each slice are listed in full. The
check fails on a negative slack and on a leg with no path.

The bench's load latency of 7 cycles is the seven legs of the load path, one
cycle each. The request half (legs 0-1 to 2-3) is in the flat timing report.

Not checked: paths into the banks' write port, and the load path in shift
mode.

Slice budgets by copy
---------------------

``budget_check.tcl`` reads the same views and scenes as flat timing and
measures the top's side of every slice boundary path at each of the four
copies, against the budgets that signed the slice off (5.1 ns late and
0.0 ns early in both modes, 10 ns late for the scan ports in shift). The
top-side delay of an input is the data arrival at the slice pin less the
mean clock arrival at that copy's registers, from the same scene; that of an
output is the copy's mean clock arrival plus one period less the setup
uncertainty, less the required time that the top's capturing registers set
at the pin (early: plus the hold uncertainty alone). Late figures come from
the slow corner and early ones from the fast corner. The report lists the
worst pin of each copy and group (bank request, bank return, permute,
reduction, issue, configuration ring, scan, reset) and untimed pins. It
also judges the conditions that the slice is timed under: the worst slew at
each copy's input cells against the slice constraints' design transition
limit, and the worst load on its outputs against their ``set_load``, both
at the slow corner and read from the slice's constraints of each mode. The
check fails where any copy exceeds a budget or a condition, on a group with
no timed pin, and on parasitics whose slow and fast files do not differ by
1.12/0.88. In shift mode a slice's reset comes from the port around the
synchronizer and is listed as static.

Seen to fail: on the RTL freeze layouts it failed 18 items (the issue inputs
of ``u_slice0`` and ``u_slice2`` at 5.34 and 5.38 ns, and the scan inputs
behind lockup latches), which the flow then fixed. ``check-budget-bad`` runs
it with every late budget at 1.0 ns (``CHECK_BUDGET_NS``) and passes only if
it fails on items that meet their real budget; on the release 1.0 build it
failed 52 items. ``check-conditions-bad`` runs it on copies of the slice
constraints that ask for 0.5 ns and 0.05 pF, and passes only if it fails
input slews and output loads that meet the real conditions. The release 1.0
views also fail the extended check, with slice inputs up to 1.77 ns.

Bench run lists
---------------

``design.json`` holds the only list of bench runs, which the sign-off runs
and ``make bench`` reads. The slice's design file holds a copy, written by
``make bench-runs-write``. ``check-bench-runs`` fails when the copy differs
from the list, and ``check-bench-runs-bad`` passes only if the check fails
on a copy without its last run.

Checks inside the design
------------------------

The sign-off's bench may not reach inside ``cle_top``, so six faults that
change no port stay unseen by it (Specification, Logic that no port shows).
``tb/cle_probe.sv`` wraps the unchanged bench in ``cle_probe_tb`` and checks
the behaviour behind five of them where it happens. ``make bench-probe``
builds it in Verilator as ``make bench`` builds the bench and runs every run
of ``design.json`` twice, from all ones and from a random start (seed 7).
A run passes as a bench run does, and each probe check prints its misses as
``BENCH FAIL`` lines.

=================== ===================================================== ===================
Check               Rule                                                  Source
=================== ===================================================== ===================
permute_output,     ``out_data`` of ``u_permute`` and ``u_reduce``        Specification,
reduce_output       changes only at an edge that also passes a result     Power
                    on (``out_valid``), so it holds through reset
reset_vector,       every vector register and accumulator of the four     interface
reset_accumulator   slices reads zero while ``rst_core_n`` is low         specification,
                                                                          Resets and
                                                                          crossings
reset_fifo_write,   every stage of the FIFO's synchronizers on a side     Specification,
reset_fifo_read     reads zero while that side's reset is low             Clocks, resets and
                                                                          crossings
edge_vector,        vector registers, and the words that the eight bank   Specification,
edge_bank,          SRAMs and the two FIFO SRAMs address, keep between a  Clocks, resets and
edge_fifo_ram       quarter and three quarters of a core period after     crossings
                    each rising edge of ``clk_core``
answer_hold         ``core_rdata`` and ``core_err`` of ``u_cfg`` change   Specification,
                    only at an edge that raises ``core_ack``              Power
mac_hold            the products and sums of every MAC hold through a     Specification,
                    cycle with no step of its slice in the product or     Power
                    sum stage
reset_step          the twelve filter step flags of every slice read      Specification, MAC
                    zero 1 ps after the core reset falls and in every     and accumulate
                    cycle of the reset
ack_fifo_write,     each side of the FIFO raises its clear acknowledge    Specification,
ack_fifo_read       only at an edge that it starts closed, a cycle after  Clocks, resets and
                    it has closed and cleared its pointer                 crossings
=================== ===================================================== ===================

The ``reset_core`` run lands a core reset in a run of twelve permutes at
eight offsets one cycle apart, so that a result is in the permute unit when
the reset falls. The probe reads every accumulator of every slice, as many
as ``CLE_MACS_PER_SLICE`` gives. ``make bench-probe-m3`` builds it on the
RTL with three MACs a slice and runs the run list of the three-MAC top's
design file.

The control draw of the three-MAC top's mutant check leaves five survivors
(mutants 95, 96, 97, 104 and 106), and no port shows any of them. Four of
them have a check here:

- ``mac_hold`` covers mutant 95, whose MAC gates in slice 3 stay open. The
  accumulators take the sums only in the accumulate stage, so the extra
  loads reach no port, but the MACs then load in every cycle against the
  gating of Specification, Power. Its fault ``mac_gate`` opens the MAC gates
  of every slice.
- ``answer_hold`` covers mutant 96, which also loads the answer register
  with the header word that returns ahead of a slice register's value. The
  value word loads it again in the next cycle, together with ``core_ack``,
  and the ring node reads the answer only once it sees ``core_ack``. Its
  fault ``answer_gate`` is the mutant's own edit.
- ``reset_step`` covers mutant 106, which takes the reset off ``acc_step``
  of slice 2. The flag then clears at the first clock edge in reset, and the
  accumulators that it would clock are held in reset until then. Its fault
  ``acc_step_reset`` does the same in every slice.
- ``ack_fifo_read`` covers mutant 104, whose read side raises its clear
  acknowledge at the edge that closes it. That brings the write side's
  reopening forward by at most one symbol cycle, and the interface gives no
  cycle count for the exchange. Its fault ``rd_ack_open`` is the mutant's
  own edit. ``ack_fifo_write`` checks the write side against the same edit
  there (``wr_ack_open``).

Mutant 97 has no check, because it is equivalent. It loads the row register
of lane 2's address generator in every cycle instead of only with
``addr_load``. A filter read takes the row in the cycle after its load. A
load or store lane that is held back takes it later, but its operation stays
at the head of the operation FIFO until its last lane goes, so every extra
load writes the same row again. The fault, put into a copy of release
1.4's three-MAC sources, passed all 22 runs of the probe at three MACs,
bench and probe checks alike.

Seen to fail: ``make bench-probe-bad`` copies the RTL once for each fault of
``scripts/probe_faults.py``, builds the probe on the copy and passes only if
some run fails on a probe check. The faults are the permute unit's
``cap_perm`` without its reset, the Q accumulators without their reset, v5
clocked through a gate on the inverted clock, each FIFO side's synchronizer
of the other side's clear request without its reset, the first FIFO SRAM
and every bank SRAM clocked on the falling edge, the reduction unit's output
gate always open, and vector registers that keep their value in reset. Each
fault failed its own check (run 14). ``make bench-probe-m3-bad`` puts the
same faults into the RTL built with three MACs, and one more, the third
accumulator of each slice without its reset, and runs the probe at three
MACs (run 16).
It also puts in the five faults above, each of which failed its own check.
The two-MAC list of ``make bench-probe-bad`` does not carry them.

Not checked: the crossbar's priority chain, which no operation sequence
reaches, the address generators' rows between loads, which nothing reads,
and the tap SRAMs. The sign-off's mutant check does not run the
probe, so its figure does not count these checks.

Scan shift
----------

``scan_chains.py`` traces every chain in the routed netlist from
``scan_in[i]`` to ``scan_out[i]``, through scan data pins, hold buffers and
any lockup latches, and through each slice by the slice's own netlist. It counts
the flops, compares the number of chains and the limit with the flow's
settings (and with 800, or 900 for the three-MAC levels), and writes a
testbench. The chains of one shift clock must be balanced: the longest may
exceed the shortest by at most 1% of its own length. The log gives the
shift time of one pattern, the longest chain's length in cycles of the
shift constraints' clock period (40 ns). The bench holds ``scan_en``,
``test_mode`` and the resets high, runs every clock at 25 MHz, sends a random
bit into each chain on each cycle, and checks in four-state simulation that
every bit comes out after exactly its chain's length. Cell models are read
from the typical Liberty by Yosys, with ``scripts/sg13g2_slgcp_1.v`` for the
clock gate that Liberty leaves without a function, and the SRAMs use the
kit's models.

A chain over the limit fails the check after its shift has been simulated.

Not checked: capture, the timing of the scan enable tree (flat timing covers
shift mode), and unknown sources that shift masks.

Seen to fail: the slice's bench with chain 2 given 582 flops in place of 581
gave 33 wrong bits of 258, and FAIL. ``check-scan-balance-bad`` traces the
three-MAC top with the two-MAC slice's netlist, whose chains are 81 flops
shorter, and passes only if the balance fails.

Reset and unknown states
------------------------

``xprop_tb.sv`` starts ``cle_top`` with every register unknown, drives every
input with known values and runs all three clocks. The resets fall at 1 ns,
before the first clock edge, stay low for four ring cycles and rise one after
the other on their own clocks. From the end of the reset hold on, for 400 core
cycles (``+cycles=N``), it samples ``op_ready``, ``op_idle``, ``smp_ready``,
``sym_valid``, ``ring_in_ready``, ``ring_out_valid`` and ``ring_out_sop``
at each rising edge of their clock, and fails on any unknown value. The RTL
runs with the kit's models, the routed netlists with the cell models above.

Not checked: the data outputs, and outputs under traffic (every valid input
stays low).

Seen to fail: the ring node with the reset of ``ring_out_valid`` removed gave
five unknown samples of ``ring_out_valid``, and FAIL.

Utilization and clocks
----------------------

``clock_report.tcl`` runs once for each corner on ``final/LEVEL.odb``:

- Utilization is standard-cell plus macro area over core area. SRAMs and, at
  the top, the slices count as macros. Filler cells are not counted.
- Insertion delay is the arrival of the rising clock edge at each register's
  clock pin, from the clock port through the built tree with extracted
  wires, with derates set to 1. Skew is the largest less the smallest arrival
  of one clock. Registers are the level's own flops, and macros are listed
  apart.

The report gives the smallest, mean and largest arrival for each clock. It
sets no bound, so it fails only when a figure cannot be measured: a missing
input, a clock without registers, or a register without an arrival.

Seen to fail: a missing SPEF gave FAIL.

Floorplan and scan targets
--------------------------

``floorplan_check.tcl`` reads ``place/LEVEL.odb`` and the level's settings and
holds them to these targets:

======================== =================================== =================================
Item                     cle_slice                           cle_top
======================== =================================== =================================
utilization at floorplan 52% +-1 point                       not set
outline                  core 1.6:1 +-1%                     die 1.4:1 +-1%
keep-out                 none                                300 x 300 um at the northeast
                                                             corner, no cell in it, a blockage
                                                             on every routing layer
north edge               ``clk_core``, bank, permute and     none
                         reduction ports
west edge                ``issue_*``, ``cfg_*``, scan ports, ``clk_core``, ``rst_core_n``,
                         ``rst_core_n`` and ``test_mode``,   ``op_*`` and ``smp_*``
                         in the northern third
east edge                none                                ``clk_sym``, ``rst_sym_n`` and
                                                             ``sym_*``
south edge               none                                ``clk_ring``, ``rst_ring_n``,
                                                             ``ring_*``, scan ports and
                                                             ``test_mode``
macros                   pin edge faces the die's            the same, which is the centre
                         horizontal centre line              strip
short edges              none                                each slice's short-edge pins
                                                             face no other slice of its row
                                                             and lie in the half of the edge
                                                             nearer the centre line
long edges               the port edge is a long edge, and   none
                         the tap SRAM lies along the south
                         core edge, within a row of it
side channels            none                                each slice's short-edge channel,
                                                             to the next macro or the core
                                                             edge, holds its wires at 60% of
                                                             the upright tracks
slice rows               none                                slices of a row at most 30 um
                                                             apart
banks                    none                                every bank between the slice
                                                             rows, two under each slice
east column              none                                FIFO SRAMs and every ``u_ring``
                                                             cell east of the slices
chains                   4, at most 800 flops                20, at most 800 flops with the
                                                             slice's chain
routing layers           Metal1-Metal5                       Metal1-TopMetal1
======================== =================================== =================================

The three-MAC levels are held to the same targets, with chains of up to 900
flops. A bank lies under a slice when it lies within the slice's width on
the slice's side of the centre line. A side channel needs the count of the
slice's short-edge pins over the upright tracks per um of the routing
layers, over 0.6 (Tinian-CLE top floorplan, Slice pins and channels).

Utilization at floorplan is the synthesized netlist's cell and macro area
over the core, as the floorplan sizes it, since scan flops, ties and buffers
come later. The slice's outline is held on its core, since its settings give
the core's aspect, and the margins take the die to 1.570:1. A chain is traced
from its scan input port to its output port and may not leave a
synchronizer's first stage for anything but its second stage. Every scan flop
must be on a chain. The slice's check writes its chain lengths to
``floorplan/cle_slice.chains``, which the top's check adds to its own
segments.

``CHECK_SETTINGS=FILE`` sources a file after the settings, to try settings
before a run. ``check-floorplan-bad`` runs the slice's check with
``scripts/floorplan_bad.tcl`` (utilization 0.60, Metal1-TopMetal2 and a chain
limit of 500) and passes only if the check fails, as it did on six items.
The short-edge rule failed on ``u_slice1`` and ``u_slice3`` of the top placed
with every slice's short edge to the west, whose pins then faced the slice
beside them. ``CHECK_DB=FILE`` reads another placed database.
``check-floorplan-m3-bad`` writes copies of both three-MAC levels with
macros moved by ``scripts/floorplan_moved.tcl`` (the tap SRAM to the north
edge; the east slices 30 um east, bank 1 under slice 1, and the first FIFO
SRAM and one ring node cell west of the slices), and passes only if the
check fails the long-edge, slice-row, side-channel, bank and east-column
items on them.

Not checked: pin order within an edge, the clock tree, and routing (the
placed database has none).

Spare cells
-----------

``scripts/spare_list.py`` reads the level's routed DEF and the cell LEF. It
writes the spare-cell list (instance, cell, x and y of the origin in um,
group) and fails unless every group holds each kind of cell of the
specification's mix (inverter, NAND2, NOR2, AOI, OAI, XOR2, XNOR2, MUX2, a
buffer of drive 4 or more, the reset scan register and the clock gate),
every spare input is driven by a tie cell of its own group and by nothing
else, no spare output drives a net, the spare cells (ties aside) are 1 to
3% of the level's logic cells (the placed cells other than fill, macros,
spares and their ties), and every register of the level has a
complete group's centre within ``spare_distance`` (150 um, Manhattan). The
distance is measured from the centre of each register cell to the mean of
the centres of the group's cells. ``check-spares-bad`` runs it on two copies
of the slice's DEF, one without the first group's XOR and one with two spare
outputs wired to a tie net, and fails unless both fail with those faults.
``check-spares-share-bad`` runs it on the three-MAC slice's DEF without the
spares of groups 0 to 19 and passes only if the share fails.

Not checked: that a spare's cell is the one in the mix by drive strength
beyond the buffer, and the spare cells' own power pins, which the sign-off's
LVS covers.

The three-MAC derivative
------------------------

The derivative, first released in 1.4, builds the same modules with
``CLE_MACS_PER_SLICE=3`` as the levels ``cle_slice_m3`` and
``cle_top_m3``. The design and macro names stay ``cle_slice`` and
``cle_top``. The scripts read a slice's views and chain
lengths from the folders of the level that built it (``block_level`` in
the top's settings), and the budget table reads the constraints that the
level's settings name. ``make m3-checks`` runs every check above on both
levels, with chains of up to 900 flops, and the bad-input targets on the
derivative: ``cle_top_m3-check-budget-bad``, ``cle_top_m3-check-conditions-bad``,
``check-load-bad``, ``check-floorplan-m3-bad``, ``check-scan-balance-bad``
and ``check-spares-share-bad``. The RTL reset check runs on the RTL with
the define (``check-xprop-m3``), and so does the probe (``bench-probe-m3``).
It takes about four minutes at four threads, and the
probe about five more.

``make handoff-m3`` delivers both levels in ``build/handoff_m3/`` as ``make
handoff`` delivers the two-MAC levels, with ``floorplan.txt`` beside the
top, written by ``scripts/floorplan_note.py`` from the floorplan log, the
floorplan check and the load return path report. The folder is kept apart
from ``build/handoff/``, which ``make handoff`` clears.

On the derivative's closed layout (run 17) every check of ``make
m3-checks`` passes, and each bad-input target fails as it must:

=============================== ==================== ====================
Figure                          cle_top              cle_top_m3
=============================== ==================== ====================
die                             2882.88 x 2060.10 um 3035.04 x 2169.72 um
slice                           1004.16 x 638.82 um  1071.84 x 680.40 um
flat timing, setup / hold       +0.482 / +0.103 ns   +0.354 / +0.099 ns
load return path, setup / hold  +1.312 / +0.163 ns   +1.243 / +0.161 ns
farthest bank (return path)     bank 4               bank 2
slice budget, late / early      4.199 / 0.020 ns     3.821 / 0.029 ns
longest chain                   772 flops            844 flops
shift of one pattern            30.88 us             33.76 us
``clk_core`` skew, slow         0.265 ns             0.226 ns
spare cells, share of logic     962, 2.48%           871, 2.20%
largest register distance       137.9 um             148.3 um
=============================== ==================== ====================

The slice's chains hold 661 flops each (580 and 581 at two MACs), and its
442 spare cells are 1.72% of its logic, with every register within 131.2
um of a group. The top's flat timing is set by the slice's own worst path
(``g_mac[0].u_mac.product_iq[22]``, +0.354 ns as in the slice alone). Over
the whole load path the least setup slack is +1.023 ns, on the request leg
1-2 of bank 3, so the farthest bank differs between the two halves.

Seen to fail on the derivative: the twentyfold capacitance failed 72 load
path items, the moved macros 10 floorplan items, the two-MAC slice gave core
chains of 762 to 844 flops, the slice without 20 spare groups 0.71% of
logic, the 1.0 ns budget 52 items and the tighter port conditions 80 items
(82 on run 16's layout). Antenna limits of 100 failed 184 slice pins, and
the renamed bank and the two-MAC slice LEF failed the name and hand-off
checks.

Not checked: that the two builds are never read into one design, since
their names are the same.

Antennas at the slice inputs
----------------------------

A top reaches its slices only at their pins, so the antenna rules at those
pins rest on the slice abstract. The abstract gives each input's gate area
on the layer where the slice's own wiring first reaches the gate, and the
router reads it so. The sign-off's check counts the same gate from the
pin's own layer. ``make TOP-check-antennas`` reads the top's final DEF with
the abstract as handed off and runs the router's antenna check twice, with
the abstract as written and with a copy whose gate areas stand on the pin
layer. ``scripts/slice_antennas.py`` takes the worst ratio of every slice
input pin from both reports, against its limit, writes them all to
``antenna/TOP.csv`` and prints the five worst of each reading. A pin over
its limit in either reading, a slice input missing from a report, or a line
that it cannot parse fails the check. ``checks`` runs it on ``cle_top``, and
``m3-checks`` on ``cle_top_m3``.

Seen to fail: ``check-antennas-bad`` reads the three-MAC top with a copy of
the technology LEF whose cumulative area limits are cut from 200 to 100,
and the check fails 184 slice pins (run 17).

Names of the two products
-------------------------

A design that takes either product must find the same module, port and
instance names in both. Synthesis flattens each level, so ``make
check-names`` elaborates ``cle_top`` and everything under it from RTL with
Yosys (``read_slang``, hierarchy kept, the cells and SRAMs as black boxes)
twice, from ``rtl/`` without the define and with ``CLE_MACS_PER_SLICE=3``.
``scripts/name_check.py`` walks each design from ``cle_top`` and compares
the set of modules, each module's ports (name, direction and width) and
each module's child instances by name and module type. Yosys names each copy
of a module after its instance path (``slice_mac$cle_top.u_slice0.g_mac[0].u_mac``),
so the copies are compared under the base name, and the copies of one
module must agree with each other.

Only these differences pass, and each must be found:

============================================== ================================
Difference                                     Cause
============================================== ================================
instance ``g_mac[2].u_mac`` (``slice_mac``)    third pass of the ``g_mac``
of ``cle_slice``                               loop, three MACs against two
``slice_acc`` port ``sums``, 100 to 150 bits   50 bits a MAC
``slice_smp_win`` port ``samples``, 32 to 48   16 bits a MAC
bits
============================================== ================================

The third MAC's accumulator is the pass ``g_acc[2]`` of the loop in
``slice_acc``. It holds registers and no instance, so it adds no instance
name. On the present sources the comparison passes: 31 modules, and 735
module copies at two MACs against 747 at three (in each of the four
slices, one more ``slice_mac`` and its clock gate).

Seen to fail: ``check-names-bad`` copies ``rtl/`` to ``names/bad_rtl/``,
renames ``u_bank5`` to ``u_bank_5`` in ``cle_top.v`` and passes only if the
check fails on it:

.. code-block:: text

     FAIL cle_top: instance u_bank_5 (cle_bank) only in the three-MAC design
     FAIL cle_top: instance u_bank5 (cle_bank) only in the two-MAC design

Not checked: register and net names, parameter values, and the names in the
synthesized and routed netlists.

Hand-off of the derivative
--------------------------

Both products name the slice ``cle_slice`` in GDS, LEF and Liberty, though
the two slices differ. We keep the names, and a chip library holds the views
of one product only. ``make handoff-m3`` therefore writes ``PRODUCT.txt``
beside ``README.txt``:

.. code-block:: text

   product: three-MAC derivative
   define: CLE_MACS_PER_SLICE=3
   release: 1.6
   levels: cle_slice_m3 cle_top_m3

``make handoff`` writes the same file for the two-MAC engine, with
``product: two-MAC engine``, ``define: CLE_MACS_PER_SLICE=2`` and
``levels: cle_slice cle_top``. No check reads that one.

``make check-handoff-m3`` runs ``scripts/handoff_check.py`` on
``build/handoff_m3/``, after the hand-off in ``make signoff-m3``. Every file
of both level folders is held to three tests:

- Origin: the same SHA-256 as the file of the derivative's build it was
  copied from (``final/final.gds`` and ``abstract/`` of the level, its views
  and spare list under ``build/checks/``, the constraints). The budget
  tables and the floorplan note are written again from their sources and
  compared.
- Two-MAC: a SHA-256 different from the same view of ``cle_slice`` or
  ``cle_top`` in ``build/handoff/`` and in the two-MAC build, and for the
  GDS also from the GDS checksums of the release 1.2 and 1.3 records. A view
  with no two-MAC file to compare with fails, so the two-MAC views must be
  built.
- Marks of the derivative in the content:

  ============== ===========================================================
  View           Mark
  ============== ===========================================================
  GDS            placement boundary (189/4) of the top structure equal to
                 the level's LEF size, and at the top that of ``cle_slice``
                 equal to the derivative slice's LEF size
  LEF            macro ``cle_slice`` or ``cle_top``, size equal to the GDS
                 outline and different from the two-MAC LEF's
  Liberty        library name ``LEVEL_CORNER`` of the derivative level
  netlist, SPEF  the spare groups of the level's own spare list, and for the
                 slice names of ``g_mac[2]``
  ============== ===========================================================

The constraints and the budget tables are the same in both products by
design, because both are timed with the same SDC files and the budgets are
read from them. The check lists them as shared with that reason. The
floorplan note exists only in the derivative's hand-off. ``PRODUCT.txt`` must
give the four lines above and ``README.txt`` must name the derivative and its
define. A file that is missing, or one that the check does not know, fails.

Seen to fail: ``check-handoff-m3-bad`` makes a linked copy of the folder with
the two-MAC slice LEF (from ``build/handoff/`` or ``build/cle_slice/abstract/``)
in place of ``cle_slice_m3.lef``, and passes only if the check fails on it.
It failed the LEF on its origin, its two-MAC checksum and the GDS outline,
and both GDS files on the slice size.

Status
------

On the layouts of release 1.6 (new tops, the slices of release 1.5) every
check of ``make checks`` and ``make m3-checks`` passed, and each bad input
failed as it must (``runs/signoff/v1.6_checks.txt`` and
``v1.6_m3_checks.txt``, run record 19). Flat timing gives +0.479 / +0.091
ns at the two-MAC top and +0.437 / +0.107 ns at the three-MAC top. The
farthest banks are bank 0 (+1.123 ns) and bank 6 (+0.958 ns). The worst
top-side delays are 4.232 / 0.042 ns and 4.127 / 0.040 ns late / early,
the longest chains 778 and 850 flops, and the worst slice input antenna
ratios 198.93 and 199.07 of 200. The results
below are those of earlier builds, whose two-MAC layouts stayed the same
from release 1.2 to 1.4.

Run by ``make signoff`` in a clean clone of the release 1.2 commit (the
release build), every check of that release passed. Flat timing gives
+0.482 ns setup (slow, functional) and +0.103 ns hold (fast); the farthest
bank is bank 4, with +1.312 ns of setup on its SRAM to capture register leg
and +0.160 ns of hold on its slice request to crossbar input leg. The budget check's
worst top-side delay is 4.199 ns late (``u_slice3`` issue) and 0.020 ns
early (``u_slice3`` permute). Twenty chains of at most 772 flops shift
2,600 bits through the slices, the slice's four chains 259 bits. Seven
control outputs are never unknown after reset on RTL and netlist. The spare
lists hold 33 groups in the slice and 74 at the top, largest distances
129.8 and 137.9 um. The probe passes 22 of 22 runs. The lines are in
``runs/signoff/checks.txt`` (release 1.3) with those of the ECO'd top, those
of release 1.2 in ``runs/signoff/v1.2_checks.txt`` and of release 1.0 in
``runs/signoff/v1.0_checks.txt``.

The release 1.4 build ran the same checks again on the two-MAC engine in
``make signoff``, and all passed (``runs/signoff/v1.4_checks.txt``). It ran
``make m3-checks`` and the hand-off check on the three-MAC derivative in
``make signoff-m3``, and every check passed. Each bad input failed as it
must (``runs/signoff/v1.4_m3_checks.txt``). On the three-MAC top, flat
timing gives +0.354 ns setup and +0.099 ns hold. The farthest bank is
bank 2, with +1.243 ns of setup on leg 3-4 and +0.161 ns of hold at the
fast corner. The worst top-side delay is 3.821 ns late (``u_slice0``
issue) and the least 0.029 ns early (``u_slice3`` permute). The worst slice
input antenna ratio is 198.79 of 200 in both readings. Twenty chains hold
at most 844 flops. The spares reach every register within 148.3 um and are
2.20 % of the logic cells. The names and hand-off checks pass, and the
probe at three MACs passes 22 of 22 runs.
