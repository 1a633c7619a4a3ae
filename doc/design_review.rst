Tinian-CLE design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below comes
with the case that fails, and the plan was fixed for every one. Findings R1
to R10 are from that review, S1 to S6 from a second review of the plan, and S7 from the first scan stitch.
Every fix stands in the interface specification or the specification.

The tests are runs of the testbench ``cle_tb``, named by their plusarg.

Findings M1 to M4 are weaknesses found by reasoning over the survivors of
the top's mutant check, after the RTL freeze. No port shows any of them, so
no bench run can fail on them, and the RTL stays as it is. Since release 1.2
the probe checks M2 to M4 inside the design. Findings C1 to C5 came
from the closure checks after the RTL freeze and are fixed. Findings P1 to P6
came with the power work of release 1.1. P1 is fixed, P3 has its test since
release 1.2, and P4 and P6 are fixed in release 1.2. P2 and P5 stay open as
weaknesses, and so does P7, found with the tests of release 1.2. Findings P8
to P12 came with the spare cells and the hold work of release 1.2 and are
fixed. P13 and P14, found in the records and the full DRC of release 1.2,
stay open as weaknesses.

Findings E1 to E5 come from a review of the plan of release 1.3, the
metal-only ECO of the top, by one reader who had the requirements, the plan
and the design's files. E6 to E10 came with the ECO's build, and E11 and
E12 with its bench. All are fixed in release 1.3 but E9, which is
accepted, E10, a question that the checks answered, and the weaknesses E11
and E12.

Findings D1 to D5 come from a review of the plan of release 1.4, the
three-MAC derivative, by one reader who had the requirements, the plan and
the design's files. All five are fixed in the derivative's first full pass
(run 16). D6 to D10 came with the derivative's closure (run 17). D6, D8,
D9 and D10 are fixed, and D7 stays a weakness.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both accumulators take their last product in one cycle, but
       ``red_out`` carries one sum. Chip n + 1 is lost, or a wait cycle
       gives 16.5 cycles per chip (11.3 at three MACs).
     - serious
     - A hold register per accumulator, sent on ``red_out`` one per cycle.
       The 32-cycle loop has no stall.
     - ``+test=workload`` checks every chip and symbol against the model,
       and ``make bench-macs3`` repeats it at three MACs
   * - R2
     - With ``sym_ready`` low and 511 words stored, a group still issues
       and 15 SF16 symbols close together. One word is written and 14 are
       lost.
     - serious
     - FIFO credits reserved in the sequencer before a group starts, a
       merge buffer on the write side, a hold register per channel.
     - ``+test=fifo_full``
   * - R3
     - A toggle handshake replays or invents a ring request when one side
       is reset. A ring reset writes a stale value into a register, and a
       core reset executes a request already reported as failed.
     - serious
     - Four-phase level handshake with both sides' reset state as idle.
       The core acts only on a request rise seen after its own reset.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - R4
     - A core reset alone tears the Gray write pointer (six bits change).
       The read side takes a wrong pointer and sends stale words. A read
       side reset from ``rst_core_n`` drops ``sym_valid`` at a random
       phase.
     - serious
     - No register takes another domain's reset. Each side closes on its
       own clock, clears its pointer and its synchronizers, and pointer
       synchronizers are one stage longer than the reset flag.
     - ``+test=reset_core``, ``+test=reset_sym``
   * - R5
     - At the field rate the filter overtakes the writer after about 1,070
       cycles. With the symbol port stalled, the writer overwrites samples
       that a waiting group still needs.
     - serious
     - Committed count and retained start. A group starts only when its
       newest chip is committed, ``smp_ready`` falls before a needed word
       is overwritten, and a sticky overrun bit is set.
     - ``+test=window``
   * - R6
     - With the bank in the low word bits, slices 0 and 2 (and 1 and 3)
       meet on one bank in every read, and a wait breaks the 7-cycle
       schedule.
     - serious
     - Word ``i`` of stream ``t`` goes to bank ``(floor(i / 4) + 2t) mod
       8``, so the four slices' reads of a cycle always fall in four banks.
     - assertion in ``cle_xbar`` and ``STATUS.bank_conflict`` checked in
       every run
   * - R7
     - At the field rate the input allows one chip per 30.6 cycles, so
       the filter rate can't be seen.
     - minor
     - The workload preloads the window and measures the steady filter
       rate while the stream goes on at the field rate.
     - ``+test=workload`` (``FIGURE cycles_per_chip``)
   * - R8
     - 15 HS-PDSCH codes and up to four HS-SCCH codes need 19 channels
       against 16.
     - minor
     - Five channels per slice, 20 in all.
     - ``+test=workload`` despreads 15 SF16 and 4 SF128 codes together
   * - R9
     - Registering every slice port delays ``scan_en``, ``test_mode`` and
       the reset by a cycle in the slices.
     - minor
     - Only data ports are registered at the slice boundary.
     - scan shift simulation, reset tests
   * - R10
     - SRAM address hold of 0.85 ns at the slow corner against 0.34 ns
       clock-to-output: -0.56 ns (-0.24 ns fast).
     - minor
     - Delay cells on about 630 SRAM inputs, counted in the cell budgets.
     - sign-off timing at both corners
   * - S1
     - A short reset of one domain ends before a slower domain sees it.
       The ring request stays high while the core returns to idle, and the
       FIFO pointers are torn.
     - serious
     - A reset exchange, in which each side keeps its crossing closed
       until the other side has returned a synchronized sign that it is
       cleared.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - S2
     - The writer's half-full rule delays one lane of a load. An operation
       then reads the register before that lane has returned.
     - serious
     - The scoreboard covers every vector register write, loads included,
       in all four lanes.
     - ``+test=hazard``
   * - S3
     - With no filter running, samples are overwritten unnoticed. An
       11-bit position can't tell chip 31 from chip 2079.
     - serious
     - The retained start moves only by releases (``rel``, ``WIN``), and
       chips are numbered modulo 4096, a wrap bit over the 2048-chip
       window.
     - ``+test=window``
   * - S4
     - The credit count leaves out the group being issued, so a full FIFO
       still loses symbols.
     - serious
     - Every word of a group is reserved before it starts. Words in
       flight, in hold registers and in the merge buffer count as
       occupied.
     - ``+test=fifo_full``
   * - S5
     - A symbol reset alone loses part of a symbol set and assigns later
       symbols to the wrong channels.
     - serious
     - The write side discards whole sets while closed and reopens empty
       at a set boundary. Credits restart from the empty FIFO less the
       words in flight.
     - ``+test=reset_core``, ``+test=reset_sym``
   * - S6
     - The ring port can neither refuse a packet nor mark where one
       starts.
     - serious
     - Ready and start-of-packet on both ring ports. Ready is low in ring
       reset and while busy, and words are ignored until the first start
       after a reset.
     - ``+test=reset_ring``, ``+test=reset_core``
   * - S7
     - Sixteen core chains of at most 800 flops hold 12,800 flops, but the
       first stitch found 13,881 core flops (4,597 in the top, 2,321 in
       each slice), so chains 0 to 15 came out at 855 to 869.
     - minor
     - Two core chains of top logic only, on scan port bits 16 and 17;
       the symbol and ring chains move to bits 18 and 19.
     - the scan shift simulation and the floorplan and scan check
   * - M1
     - No sequence of operations sets ``STATUS`` bit 3 or makes the
       crossbar choose between two slices, so a fault in its priority
       chain (bank 7 granting slice 2 beside slice 0) passes every test.
     - weakness
     - None in the frozen RTL. The specification states that the bit and
       the priority terms are an error path, which the sequencer's lane
       rule and its modes never reach.
     - reasoning only; ``+test=hazard`` shares bank 7 among three lanes
       after filter operations, and every run checks the bit
   * - M2
     - A slice accumulator that is never reset passes every test, because
       every group's first step overwrites it.
     - weakness
     - None needed. The reset value is never read.
     - ``reset_accumulator`` of ``make bench-probe`` (release 1.2)
   * - M3
     - The write side's synchronizer of the read side's clear request can
       lose its reset. It then acknowledges two core cycles earlier, which
       the equally long request path of the same exchange hides.
     - weakness
     - None needed. The interface leaves the reopening cycle free.
     - ``+test=reset_sym`` overlaps the two resets in both orders, with
       equal port traces; ``reset_fifo_write`` of ``make bench-probe``
       (release 1.2)
   * - M4
     - A clock inverted at v5's clock gate in slice 0 or at the first FIFO
       SRAM's write port writes half a cycle early. The bench can't see
       it, because no read meets such a write on one edge.
     - weakness
     - None in the frozen RTL. Netlist checks compare every register's
       clock edge with the RTL, so only an error in the RTL itself stays
       unseen.
     - ``+test=hazard`` and ``+test=fifo_full`` release readers and writers
       at the scoreboard's and the FIFO's limits; ``edge_vector`` and
       ``edge_fifo_ram`` of ``make bench-probe`` (release 1.2)
   * - C1
     - The top's side of the issue inputs of ``u_slice0`` and ``u_slice2``
       took 5.34 and 5.38 ns at the slow corner against the slice's 5.1 ns
       budget. The slice's Liberty view times each boundary path whole, so
       the fast slice hid the slow top path from the repairs and from the
       sign-off.
     - serious
     - Before each setup repair every slice input that a top cell drives
       gets a path delay limit of 4.9 ns. A check measures the budget at
       each slice copy.
     - ``make cle_top-check-budget``; ``make check-budget-bad`` fails it
       with a 1.0 ns budget
   * - C2
     - The lockup latch before each slice chain opens on the low phase, so
       a slice's scan input arrived half a period late: 5.2 ns against
       5.1 ns in the functional mode, about 21 ns against 10 ns in shift.
     - serious
     - The chains enter the slices from a top flop. The slices' registers
       are clocked within a few tens of picoseconds of the top's mean, and
       the shift-mode hold repair covers the rest.
     - ``make cle_top-check-budget``, the scan shift simulation, sign-off
       timing of the shift mode
   * - C3
     - Hold into the symbol FIFO's SRAMs kept +0.037 ns in sign-off. The
       flow repaired it on global-route estimates, and flat timing read
       +0.078 ns with nominal parasitics.
     - minor
     - An ECO stage repairs setup and hold on the routed wires extracted
       as the sign-off extracts them. Flat timing and the hand-off use
       minimum and maximum RC per corner.
     - sign-off slack (+0.131 ns hold at the top), run 10
   * - C4
     - The slice was timed with an ``sg13g2_buf_2`` at each input and
       20 fF on each output, but in place its inputs see slews up to
       1.77 ns and its outputs drive up to 0.24 pF, so its own side of a
       boundary path is slower than in its sign-off.
     - serious
     - The slice is timed with each input driven by ``sg13g2_buf_1``
       through 0.17 pF and 0.30 pF on each output. The top holds the slice
       inputs to its 1.263 ns transition limit and the slice outputs to
       0.30 pF. The budget check reads both conditions from the slice's
       constraints and judges every copy.
     - ``make cle_top-check-budget``; ``make check-conditions-bad`` fails
       it on tighter conditions
   * - C5
     - The run list in ``tb/bench.mk`` and the plusargs in ``design.json``
       are kept by hand. A run added to one alone is not run by the
       sign-off, or not by ``make bench``.
     - minor
     - ``make bench`` reads the runs from ``design.json``, and the slice's
       design file holds a copy written by ``make bench-runs-write``.
     - ``make check-bench-runs``; ``make check-bench-runs-bad`` fails it
       on a copy without its last run
   * - P1
     - Neither level set a transition or load limit, so the repairs and
       the sign-off judged every net against the library's 2.5 ns table
       edge, and the routed top had data nets at 1.7 ns.
     - minor
     - Both levels set 1.263 ns on data and 0.20 ns on clock nets at the
       slow corner, and the ECO stage repairs any limit that the routed
       wires break.
     - sign-off electrical and ``max_slew_ns`` at both levels
   * - P2
     - Arrays whose entries are now written from one gated block each
       (the operation FIFO, the sequencer's queue and scoreboard, the
       slice's load destination queue) become memories with several write
       clocks, which the mutant check's prover cannot model. Its survivors
       are no longer tried for equivalence, and the simulator warns of
       several drivers on those arrays.
     - weakness
     - None. The bench passes, and the netlists are proved equal to the
       RTL.
     - sign-off equivalence; the mutant check's notes
   * - P3
     - The top's mutant check caught 24 of 30 on the gated RTL. A new
       survivor takes the reset off the permute unit's ``cap_perm``, which
       only opens the gate of ``out_data``. Nothing reads ``out_data``
       without ``out_valid``, which keeps its reset.
     - weakness
     - Release 1.2: the probe checks that ``out_data`` changes only at an
       edge that passes a permute result on, so it holds through reset, and
       ``+test=reset_core`` lands core resets in a run of permutes at eight
       offsets. From the all-ones start of the mutant check the early load
       writes ones over ones, so only a reset with a result in the unit
       shows the fault.
     - ``permute_output`` of ``make bench-probe``; ``make bench-probe-bad``
       fails it with ``cap_perm`` unreset
   * - P4
     - No repair followed the ECO stage's last reroute, which can lengthen
       a slice output net. One slice output ended at 0.294 pF against its
       0.30 pF limit in the release 1.1 build.
     - weakness
     - Release 1.2: every ECO round times the extraction of the layout
       that the round before it left and repairs any transition or load
       limit it breaks, so the stage ends on a layout whose own extraction
       meets them. The budget check still fails the build if a load
       passes 0.30 pF.
     - ``make cle_top-check-budget``; the ECO stage's ``rounds.txt``
   * - P5
     - The budget check judges the slice's data ports only. ``test_mode``
       reaches the slices at 1.233 ns against the 1.263 ns limit, judged
       by the top's own transition limit alone.
     - weakness
     - None.
     - sign-off electrical at the top
   * - P6
     - Hold at the top fell to +0.016 ns (``u_bank1`` request address to
       its SRAM). The ECO stage inserted 744 hold buffers on the new
       trees and rerouted 1,532 nets; its own timing after the reroute read
       +0.100 ns, the sign-off's extraction +0.016 ns.
     - weakness
     - Release 1.2: the ECO stage repairs in rounds, each on the
       extraction of the layout that the round before it left, until one
       round meets its floors, and the flow's final timing reads those
       wires before the constraints, one corner and mode a session. The
       flow's worst figure of each corner and mode then equals the
       sign-off's to within 7 ps at both levels, but for the slice's
       output checks in shift mode, 77 ps on the safe side (P13, run 13).
       The growth of the repair had two causes, P9 and P10.
     - sign-off slack at both corners and modes against the ECO stage's
       ``timing_*.txt`` (run 13)
   * - P7
     - The probe tests the rules behind five of the six survivors of the
       top's mutant check, yet the check's figure stays at 24 of 30 against
       26. Its bench may not reach inside the design, an extra bench does
       not count at a release, and it simulates a flattened copy of the
       RTL in which the probe's hierarchical names do not exist.
     - weakness
     - None. The check drops RTL assertions, so only a port or register
       that shows these states would let it count them, which needs an RTL
       change.
     - ``make bench-probe`` and ``make bench-probe-bad``
   * - P8
     - Neither level held a spare cell, so a fix found after the masks are
       made would need new base layers.
     - serious
     - Release 1.2: groups of 13 spare cells (gates, a buffer, two reset
       registers and a clock gate), tied low and open, within 150 um of
       every register: 33 groups in the slice and 74 at the top
       (specification, Spare cells).
     - ``make LEVEL-check-spares``; ``make check-spares-bad`` fails it on
       an incomplete group and on a connected spare output
   * - P9
     - The layout tool's hold repair pads ends that already meet the
       margin. At the ECO stage of release 1.1 it added 744 cells where 47
       ends missed, most of them at register inputs behind the new clock
       gates (1,025 hold cells at register data pins in the 1.1 top
       against 23 in 1.0).
     - minor
     - Release 1.2: every hold repair runs with ``-hold_missed_only``
       (``tools/layout.tcl``); on the same database it added 31 cells for
       the same worst slack.
     - hold cell counts by endpoint kind (run 13)
   * - P10
     - The tree builder gave each SRAM clock pin a leaf buffer of its own
       and clocked the SRAMs 40 to 92 ps after the registers that launch
       into them, so every SRAM input needed that much more hold delay.
     - minor
     - Release 1.2: the top's SRAM leaf buffers are fed one level further
       up the tree (``early_clock_pins``). The SRAMs are now clocked 11 to
       76 ps before their launching registers, and the top holds 592 delay
       cells on SRAM inputs instead of about 850.
     - sign-off slack at the fast corner and clock transition at the slow
       corner
   * - P11
     - The spare groups' tie nets first bore their tie cells' names. The
       sign-off's extraction then named their nodes like pins of those
       cells, so it read 156 nets as unannotated, and its netlist reader
       refused a cell named like a net: parasitics, netlist, equivalence,
       power and IR checks failed on the trial slice.
     - minor
     - The tie nets are named ``spare_gNNN_lowK``; every check passes with
       the spares in. The project's floorplan check also read the 66 spare
       registers of the slice as scan flops missing from the chains; it now
       counts them apart, since they stay off the chains by design.
     - sign-off of both levels
   * - P12
     - The sign-off records of release 1.0 kept the generic names that
       the next release's records need, and two records printed build
       folders of the machine.
     - minor
     - Release 1.2: the release 1.0 lines are ``runs/signoff/v1.0_*.txt``,
       and every record gives paths relative to the repository.
     - ``runs/signoff/``
   * - P13
     - The flow's final timing and the sign-off take an output budget's
       reference clock pin differently on the capture side: the layout
       tool uses the pin's early-derated arrival with a reconvergence
       credit, the sign-off's timer the pin's late arrival. Every output
       check of the slice reads 77 to 90 ps worse in the flow, so the
       flow repairs outputs against a tighter budget than the sign-off
       judges; the slice's worst shift-mode figure differs by 76.5 ps.
     - minor
     - Open weakness, on the safe side. Found by reporting
       ``scan_out[1]`` in a session of the flow's final timing and by
       OpenROAD's timer on the sign-off's layout and extraction; the
       constraints and the flow are unchanged.
     - run 13, correlation
   * - P14
     - The kit's single-port SRAM layouts draw 128 Metal1 pin shapes off
       the 5 nm grid (cell ``RM_IHPSG13_1P_BLDRV``; rule 3.1
       ``metal1_pin_Offgrid``). A DRC that flattens them, as the top's
       full DRC did with the slices taken as plain layout, marks them:
       2048 markers on the 512 shapes of the four tap RAMs.
     - minor
     - Open; the kit's layout is not the project's to change. Every
       marker was placed on those shapes by ``scripts/offgrid_shapes.py``,
       and the deck marked nothing else, on any layer or rule. The
       chip's DRC has to read the kit's SRAMs as the sign-off does, as
       black boxes, or waive the rule inside them.
     - run 13, full DRC of the top
   * - E1
     - Patching the frozen RTL or scripts for the ECO changes what the
       flow rebuilds as release 1.2, so the ECO's base can no longer be
       made again, and a flow run on the patched RTL places, sizes and
       routes afresh, which changes the base layers.
     - serious
     - The frozen sources and scripts stay as they are. Each RTL, model,
       bench or interface change is a patch applied to a copy
       (``make eco-sources``), the ECO is a script on release 1.2's routed
       database, and it has its own sign-off configuration with a
       ``[frozen]`` table and goals of no cell added, removed, moved or
       resized (specification, Changes after the base layers).
     - ``make cle_top_eco-base`` checks the routed DEF and GDS of both
       levels against release 1.2's checksums, and
       ``make check-eco-base-bad`` fails it on a changed checksum;
       ``base_layers`` of the ECO's frozen check
   * - E2
     - The plan left the new register's clock, scan and timing open. A
       sink added to a full clock leaf breaks its fanout limit, a register
       off the chains breaks full scan, a scan link to a far register needs
       a hold buffer, and the repair rounds of release 1.2's ECO stage
       create, move and resize cells.
     - serious
     - The register takes the nearest ``clk_core`` leaf whose sinks are
       counted first and stay under the limit of 8 (5 before, 6 after). It
       joins the chain next to a register of the same leaf, between
       ``u_chan.chip_pos[8]`` and ``u_chan.chip_pos[0]``, and that link
       meets shift-mode hold with its wire alone (+0.273 ns at the fast
       corner). No repair round runs: the stage times the spliced layout
       at each corner and mode and stops on a miss.
     - the ECO stage's timing at each corner and mode (run 15), which
       ``make check-eco-stage-bad`` fails at a 1 ns floor;
       ``make cle_top_eco-check-scan`` holds every chain to the base's
       with only the ECO's register added; ``clock_tree`` of the frozen
       check
   * - E3
     - An event built from ``STATUS`` bit 4 (``fifo_closed``) misses the
       cycle in which ``wr_open`` is still high but the read side's clear
       request has arrived. The write side refuses the words of that cycle
       and bit 5 stays 0.
     - serious
     - The event is ``any_word && !wr_live``, from the write side's own
       test of whether it stores a word.
     - the ECO bench's test of a clear request that arrives while
       ``wr_open`` is high; the ECO configuration's ``[[fault]]``
       ``eco/faults/discard_from_wr_open.patch``, which builds the event
       from ``wr_open`` and must fail the bench
   * - E4
     - After the ECO the spare check of release 1.2 fails on every used
       spare, whose inputs have left their ties and whose outputs drive
       nets. A check relaxed for them would also pass a free spare wired
       by mistake.
     - minor
     - The spare check takes the ECO's list of used spares. Those are held
       to the nets that the list gives, the free ones to the base's rules,
       tie cells left without loads to the ECO's own list, and the distance
       to a complete group is reported and not held.
     - ``make cle_top_eco-check-spares`` (the ECO mode of
       ``scripts/spare_list.py``); ``make check-spares-eco-bad`` fails it
       on a used list with a wrong net and on a free inverter's input moved
       onto a functional net
   * - E5
     - The core-reset test reads ``STATUS`` after a core reset and expects
       bit 5 at 0. An operation issued before bit 4 falls can still offer
       words to the closed write side and set bit 5, which the interface
       allows.
     - minor
     - The test issues no operation between the core reset and its polls
       of ``STATUS``.
     - ``+test=reset_core`` of the ECO's bench (``make eco-bench``)
   * - E6
     - The router moves other nets' wires to make way for the changed
       nets, with or without ``dont_touch``: three nets in a first trial,
       thirteen with the routing held to Metal3. Each moved net changes
       masks and timing outside the ECO.
     - serious
     - The routing runs in a scratch copy in which every other net with
       wires within 60 um of the change's cells (12,308 nets, 249,291
       shapes) is made special, its shapes special wires. Only the changed
       nets' wiring is spliced into the edited DEF, where every other net
       keeps its wiring byte for byte.
     - ``nets_rerouted`` of the frozen check (33, the changed nets); the
       router's rule check and the wiring check of the spliced layout
       (run 15), which ``make check-eco-stage-bad`` fails on a new net
       left without wiring
   * - E7
     - The base route ran Metal2 along the open ``Q`` pin of the nearest
       spare register, ``spare_g066_reg0`` (net ``_11124_``). With that
       wire held, the router cannot reach the pin and leaves a Metal2
       short.
     - minor
     - The stage runs in attempts. A route violation at a spare's pins
       passes that spare over in the next attempt, and any other violation
       stops the stage. The second attempt took ``spare_g066_reg1`` and
       routed with no violation.
     - the ECO stage's attempts (run 15)
   * - E8
     - With the changed nets held to Metal3, Via3 and Metal4 still
       changed: four existing nets (``_03811_``, ``_03837_``, ``_19111_``,
       ``net7327``) lost a Via3 when the router laid their wiring again.
     - minor
     - The changed nets are routed in Metal1 to Metal4, and Via3 and
       Metal4 stay among the masks to reissue.
     - the frozen check's layer items from Via4 up
   * - E9
     - Tapping the lane 2 valid's complement ``_03811_`` (now 7 loads)
       slows the symbol FIFO's merge path ``u_permute.cap_valid[2]`` to
       ``u_fifo.g_merge[8].word[14]`` from +1.131 to +0.750 ns, and the
       top's worst setup falls from +0.801 to +0.750 ns.
     - weakness
     - Accepted. The slack stays positive, and a repair would need cells.
     - the ECO stage's timing at the slow corner (run 15)
   * - E10
     - The new register, ``spare_g066_reg1``, carries none of
       ``u_cfg.status_discard``'s name. Does its name keep the checks from
       matching it?
     - minor
     - No. The equivalence check against the patched RTL's synthesized
       netlist and the check against the patched RTL both paired it,
       since they match registers by function and are not held to names.
       Both pass.
     - sign-off ``equiv`` and ``rtl`` of the ECO's configuration
   * - E11
     - The bench's test of a clear request that arrives while ``wr_open``
       is high times its ``STATUS`` accesses to a chosen phase of the ring
       clock, so that the request lands in the one core cycle between the
       request's arrival and bit 4. It has 2.6 ns of margin on the ring
       node's present latency. A change of that latency could move the
       trial by a cycle, most likely into a false failure, but possibly
       past the window.
     - weakness
     - None in release 1.3. The trial checks both the cycle of the window
       and the cycle before it, so a shifted trial shows in one of them.
     - ``+test=reset_sym`` of the ECO's bench
   * - E12
     - After a symbol reset in running traffic, and after a core release
       with operations issued before bit 4 falls, the model cannot tell
       which offered words were refused, so bit 5 is checked there for
       consistency only: once seen set it must stay set, and a refusal
       that the bench knows of must show. The exact checks are in the
       timed trials.
     - weakness
     - None; the interface allows both outcomes there.
     - ``+test=reset_sym``, ``+test=reset_core`` of the ECO's bench
   * - D1
     - A derivative configuration that includes the two-MAC limits
       inherits a die of at most 0.65 mm2 (slice) and 6.0 mm2 (top) and
       power of at most 87.5 mW. The derivative's outlines at 52% are
       about 0.73 to 0.78 mm2 and 6.96 mm2, so both fail, and a bound
       taken from the first layout without a rule would follow the result.
     - serious
     - Each derivative level has its own limits (same clocks, budgets,
       layers and IR-drop shares, cells at most 32,000 and 26,000, at
       most 11 cycles a chip and a latency of 7, no power bound). Its
       die-area goal is the outline that the floorplan rules give at the
       synthesized size: 729,280 um2 (slice) and 6,585,187 um2 (top) in
       the first full pass, to be added to the limits after it.
     - ``signoff validate`` on both limits files and both configurations,
       and the lock item of both derivative sign-offs (run 16)
   * - D2
     - About 2,644 flops a slice and 4,598 core flops at the top make
       about 15,174 core flops against 18 chains of 800, so the stitch
       stops.
     - serious
     - The released port list stays. The derivative's chains may hold
       900 flops and are balanced: 843 or 844 flops on each of the 18
       core chains (105 on ``clk_sym``, 129 on ``clk_ring``). One pattern
       shifts in 844 cycles of 40 ns, 33.76 us (30.88 us in the two-MAC
       top).
     - the stitch, ``make cle_top_m3-check-scan`` (chain lengths, balance
       within 1%, shift simulation through all 20 chains) and
       ``check-scan-balance-bad``
   * - D3
     - A low-phase lockup latch at a slice boundary passes the bit half a
       period late. The released design measured a slice scan input at
       5.2 ns against 5.1 ns (functional) and about 21 ns against 10 ns
       (shift) with latches and removed them (C2). Every latch cell is on
       the flow's don't-use list, which the two-MAC builds also read.
     - serious
     - No latch. Each chain enters a slice from a top flop, as released,
       and shift-mode hold is repaired at every level.
     - ``make cle_top_m3-check-budget`` at all four slice copies, the
       shift simulation, and sign-off timing of both derivative levels in
       shift mode

   * - D4
     - The probe stops at three MACs and reads only two accumulators, so
       the reset of the third accumulator, the rule behind the mutant of a
       slice accumulator without its reset, is tested nowhere.
     - moderate
     - The probe reads every accumulator that ``CLE_MACS_PER_SLICE``
       gives. It is no input of any layout, so the two-MAC checksums hold,
       and the two-MAC probe still passes its 22 runs. The bench and model
       are unchanged.
     - ``make bench-probe-m3`` (22 runs at three MACs) and ``make
       bench-probe-m3-bad``, which adds the third accumulator without its
       reset to the probe's faults (run 16)
   * - D5
     - CI takes about 16 minutes. The derivative's top function check with
       mutants would add about 8, and an early sign-off of its top needs a
       whole three-MAC slice layout.
     - minor
     - CI adds the three-MAC top's bench and the three-MAC slice's function
       check with mutants and coverage. The derivative's layouts, its
       top's mutants and its project checks run in ``make signoff-m3``.
       From a fresh clone with an empty ``HOME``, ``.ci/run`` ended
       ``11 passed, 0 failed`` in 785 s on 15 cores, the two new checks
       taking 80 and 122 s.
     - the timed ``.ci/run`` (run 16)
   * - D6
     - The sign-off failed the three-MAC top on ``issue_uop[41]`` at
       ``u_slice0`` (Metal4, 218.02 against 200), where the router's own
       check passed. The slice abstract gives that input's gate on Metal5,
       where the slice's bridge reaches it, and the router counts the gate
       from there. The sign-off counts it from the pin's layer. The router's
       reading is the right one for the real layout, the sign-off's is the
       stricter one.
     - serious
     - The derivative's route stage and every ECO round put the slices on a
       copy of the abstract with each gate area on its pin's layer, so the
       router repairs against the stricter reading. A database read again
       takes the abstract back, which the first try of the fix showed.
     - the sign-off's antenna check of ``cle_top_m3``, and ``make
       cle_top_m3-check-antennas`` over all 932 slice input pins (run 17)
   * - D7
     - Both two-MAC tops and the three-MAC top route their broadcast nets
       into the slices to the antenna limit. Their worst slice input stands
       at 198.71 (two-MAC) and 198.79 (three-MAC) against 200 in both
       readings, so they pass by 0.6%.
     - weakness
     - None. The two-MAC layouts keep their released checksums, and the
       derivative's repairs end at the limit as the router sets it.
     - ``make TOP-check-antennas`` on all three tops, and a strict copy of
       the kit's antenna deck on the three-MAC top's merged GDS, which
       reported nothing (run 17)
   * - D8
     - Nothing checked that both products keep the same module, port and
       instance names, which the chip's netlist and test wrapper assume.
     - moderate
     - ``make check-names`` elaborates both products and the base RTL with
       the hierarchy kept and allows only the third MAC and the two ports
       that the define widens.
     - ``check-names`` and ``check-names-bad``, a renamed bank (run 17)
   * - D9
     - Both products name the slice ``cle_slice`` in GDS, LEF and Liberty,
       so a view of the wrong product could pass into a chip library
       unnoticed.
     - moderate
     - A chip library holds one product. The derivative's hand-off carries
       ``PRODUCT.txt``, and ``make check-handoff-m3`` holds each file to its
       origin in the derivative's build, to differ from the two-MAC views
       and to carry the derivative's marks.
     - ``check-handoff-m3`` and ``check-handoff-m3-bad``, the two-MAC slice
       LEF in place (run 17)
   * - D10
     - Five survivors of the three-MAC top's control draw had no test of
       their own: slice 3's MAC gates always open (95), the answer register
       loaded with the header word (96), lane 2's row register loaded every
       cycle (97), the FIFO's read side acknowledging a clear as it closes
       (104) and slice 2's ``acc_step`` without reset (106). No port shows
       any of them.
     - moderate
     - Probe checks ``mac_hold``, ``answer_hold``, ``ack_fifo_read``,
       ``ack_fifo_write`` and ``reset_step``. Mutant 97 is equivalent,
       since the operation stays at the head of its FIFO until its last
       lane goes, and has no test.
     - ``make bench-probe-m3`` and ``make bench-probe-m3-bad``, which
       failed on each of the five new faults (run 17)
