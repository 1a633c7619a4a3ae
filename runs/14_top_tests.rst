14: tests for the top's mutant survivors
========================================

The top's sign-off misses its mutant bar with 24 of 30 caught against 26.
The six survivors of the release 1.1 draw are mutants 10, 14, 16, 20, 22 and
24. For release 1.2 the bench is the project's own again, so we looked for a
test of each that checks a rule of the specification.

No port shows any of them. Run record 09 showed this for all but mutant 14,
and mutant 14 only loads the permute unit's ``out_data`` while ``out_valid``
is low, which every later permute overwrites before a slice reads it. The
mutant check starts its runs from all ones, and from there the extra load at
the first edge writes ones over ones, so mutant 14 changes nothing at all
unless a reset falls while a permute result is in the unit.

The sign-off's bench may not reach inside the design (its design check fails
on any ``dut.`` name or ``bind``). An extra bench of the sign-off does not
count at a release, and the mutant check simulates a flattened copy of the
RTL written by Yosys, in which hierarchical names such as
``u_permute.out_data`` do not exist. A check inside the design therefore
cannot raise the figure.

Tests added
-----------

- ``+test=reset_core`` now ends with eight core resets, each a cycle later
  after the first of twelve permutes is taken, and a permute of new lanes
  checked at the symbol port after each.
- The probe (``tb/cle_probe.sv``, ``make bench-probe``) wraps the unchanged
  bench and checks inside the design (Tinian-CLE project checks, Checks
  inside the design). It runs every run from all ones and from a random
  start.
- ``make bench-probe-bad`` puts a fault into a copy of the RTL by hand
  (``scripts/probe_faults.py``) and passes only if a probe check fails. Five
  faults are those of the survivors. Two of them are wider than the mutant:
  the Q accumulators of every MAC and slice lose their reset, and v5 of every
  slice is clocked through a gate on the inverted clock. Four more faults
  give each of the other probe checks a bad input.

========= ================================ ==================== =====================================
Mutant    Fault by hand                    Runs failed of 22    First miss
========= ================================ ==================== =====================================
14        ``cap_perm`` without reset       2 (reset_core)       ``permute_output`` at 63,737.773 ns
16        Q accumulators without reset     22                   ``reset_accumulator`` at 6.383 ns
20        v5 gate on the inverted clock    14                   ``edge_vector`` at 1,891.348 ns
22        ``u_rd_req_sync`` without reset  22                   ``reset_fifo_write`` at 6.383 ns
24        FIFO SRAM 0 on the falling edge  22                   ``edge_fifo_ram`` at 36,680.228 ns
none      ``u_wr_req_sync`` without reset  22                   ``reset_fifo_read`` at 15.307 ns
none      reduction output gate open       12                   ``reduce_output`` at 37,007.863 ns
none      bank SRAMs on the falling edge   22                   ``edge_bank`` at 955.248 ns
none      vector registers kept in reset   22                   ``reset_vector`` at 6.383 ns
========= ================================ ==================== =====================================

The lines of the probe::

    BENCH FAIL [63737773] probe permute_output: out_data changed with no permute result passed on
    BENCH FAIL [6383] probe reset_accumulator: slice 0 accumulator 0 reads ffffffffff0000000000 in reset
    BENCH FAIL [1891348] probe edge_vector: slice 0 v5 changed between clock edges
    BENCH FAIL [6383] probe reset_fifo_write: a write-side synchronizer is set in core reset
    BENCH FAIL [36680228] probe edge_fifo_ram: FIFO SRAM 0 word 0 changed between clock edges
    BENCH FAIL [15307] probe reset_fifo_read: a read-side synchronizer is set in symbol reset
    BENCH FAIL [37007863] probe reduce_output: out_data changed with no reduction result passed on
    BENCH FAIL [955248] probe edge_bank: bank 0 word 0 changed between clock edges
    BENCH FAIL [6383] probe reset_vector: slice 0 v0 reads ffffffff in reset

No port check of the bench failed on the five faults of the survivors. The
bank and vector register faults also failed port checks in some runs. The permute
check missed once in each failing run: of the eight resets in ``reset_core``,
one falls with a result in the permute unit, so a change of the sequencer's
permute timing could move it off all eight. Mutant 10 has
no test: two slices never ask one bank in one cycle, and the crossbar's
assertion on refused requests stands.

The first draft of the permute check read ``out_valid`` a quarter period
after the edge and failed on the real RTL in ``reset_core``, where a reset
had cleared the valid 1 ns after the edge that loaded the data. It now reads
the valid 1 ps after each edge.

Results
-------

================================== ============== ==============
Check                              Before         After
================================== ============== ==============
top mutants, all (bar 26)          24 of 30       24 of 30
top mutants, control (bar 14)      15 of 20       15 of 20
slice mutants, all (bar 26)        28 of 30       28 of 30
slice mutants, control (bar 14)    17 of 20       17 of 20
top mutant check, time             188 s          204 s
bench runs                         11             11
``reset_core`` run, ``make bench`` 669 ms         630 ms
survivors with a test              0 of 6         5 of 6
================================== ============== ==============

The mutant checks ran with two cores (``-j 2``) on the sources of this
branch, with the release 1.1 clean-clone build as the build folder. The
slice's sign-off design and bench checks passed with the new bench, and
``make bench`` and ``make bench-probe`` passed on the RTL. The sign-off's
gate-level check (``--only gatesim``) passed all eleven runs with the new
bench on the release 1.1 synthesized and final netlists, from three random
starts and from all ones (22 of 22 items, 214 s).

Not run: ``make bench-macs3``, the probe at three MACs, which it refuses,
the top's coverage, design and bench checks, and a whole ``make
bench-probe-bad``. Its first five faults ran in one call of that target.
The four added later were built and run one by one with ``make
bench-probe`` on copies written by the same script, because the first
build of two of them ran with an empty RTL list and stopped on the missing
``cle_top``.
