09: top mutant survivors
========================

The top's sign-off was open on the mutant check alone. Its fixed draw caught
25 of 30 mutants over all modules against a bar of 26, and 14 of 20 in
control logic, at that bar. The five survivors are mutants 11, 16, 20, 22
and 24. Their equivalence proofs stop at the 20 s limit, so the check keeps
them as survivors. With the RTL frozen, only a better test could count, and
we made three attempts with the bench. Each was measured with the mutant
check alone, on the same draw.

To see whether a scenario reaches a port at all, we also built the bench
against the check's mutated netlist, with a tracer that prints every output
of the top at each edge of its clock. With the final bench, the trace of
each of the five survivors equals that of the real RTL in all eleven runs,
from a zero start and from all ones.

Attempt 1: overlapping core and symbol resets
---------------------------------------------

Mutant 22 leaves the write side's synchronizer of the read side's clear
request without its reset. The reset_sym run now overlaps the two resets in
both orders, so that the core is released while the read side still holds
its request. In the first order the symbol side is reset first and released
while the core is still in reset. In the second the core is reset first and
released while the symbol side is still in reset. After each release a ring
request and a symbol read fall in the first cycle. The ring request must be
answered with an error and ``sym_valid`` must be low, and both hold. An
operation offered in the first core cycle is also checked, but the interface
gives no cycle count for the FIFO's exchange, so its words may be kept or
dropped. The interface now says so.

The mutant only brings the write side's acknowledge forward by two core
cycles. The write side opens when both its own request and its acknowledge
of the read side's request have completed, and in the real RTL the two
paths are equally long, so the shorter one never decides. A sweep of a VOUT
over the cycles after the release, at 17 release phases 1 ns apart, found
the first kept set at the same cycle on the RTL and on the mutant:

=================================== ====================== ======================
Order, cycles counted from          RTL, first kept cycle  Mutant 22
=================================== ====================== ======================
symbol first, from core release     6 to 8                 6 to 8
core first, from symbol release     13 to 15               13 to 15
=================================== ====================== ======================

The mutant check then gave::

    OPEN  mutants      1 of 2 items passed, 350 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        note: survivor 22 (all): rtl/common/cle_sync.v:14: u_fifo.u_rd_req_sync.stage is never reset

Attempt 2: releases at the scoreboard's and the FIFO's limits
-------------------------------------------------------------

Mutant 20 inverts the clock at the clock gate of v5 in slice 0, and mutant
24 the write clock of the first FIFO SRAM. Each writes half a cycle early,
which shows only where a read meets the write on the same edge. The hazard
run now chains operations on v5 in every slice, each released in the first
cycle that the scoreboard allows. Loads, tap loads, the ALU, reductions and
permutes take turns as writer and reader, both read after write and write
after read, with lanes held back by bank sharing and by the writer. The
fifo_full run reads single words from the full FIFO while a filter waits for
each freed word, refills the empty FIFO with VOUT sets read out as they
arrive, and stalls 130 sets against the full FIFO.

Neither mutant can reach a port this way. The scoreboard releases a reader
one cycle after the write lands, and in-order issue puts every write after
the reads of earlier operations, so an early write of v5 is never sampled.
In the FIFO a word is read at least three symbol cycles after its write and
rewritten at least three core cycles after its read, because both pointers
cross through their synchronizers first. The figure stayed at 25 of 30::

    OPEN  mutants      1 of 2 items passed, 360 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Attempt 3: bank 7 shared after filters, and the accumulator
-----------------------------------------------------------

Mutant 11 lets bank 7 grant slice 2 beside slice 0 or 1, and mutant 16
leaves an accumulator of slice 0 without its reset. The hazard run now ends
with twelve rounds of a short filter operation followed by loads and stores
whose lanes 0 to 2 share bank 7, with the stream at full rate. A probe of
the crossbar, in a copy of the bench only, showed the lanes reaching bank 7
one per cycle, the first of them 16 cycles after the filter's last read.

The sequencer sends lanes that share a bank one per cycle, starts loads and
stores only from its idle mode and leaves the filter mode only after the
last read and step, so no sequence allowed by the interface sets
``STATUS`` bit 3. Every group's first step loads the accumulator afresh, and
a core reset clears the step flags with it, so its reset value is never
read. The specification now states both, and the design review lists them
as weaknesses M1 and M2, beside M3 (mutant 22) and M4 (mutants 20 and 24).
The mutant check gave::

    OPEN  mutants      1 of 2 items passed, 361 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Result
------

========================================= ============ ============
Mutant check of the top, same draw        Before       After
========================================= ============ ============
caught over all modules (bar 26)          25 of 30     25 of 30
caught in control logic (bar 14)          14 of 20     14 of 20
survivors over all modules                11, 16, 20,  11, 16, 20,
                                          22, 24       22, 24
bench runs                                11           11
bench time, ``make bench`` (s)            5.2          5.3
========================================= ============ ============

Two first drafts failed on the real RTL and were mended before they were
committed. The overlapping resets first dropped the core reset on a clock
edge, where the bench's own reset check raced the design. The stalled VOUT
sets were first judged by the bench's operation queue, which the operation
port's FIFO empties while the sequencer waits, and are now judged by
``op_idle``.

The bar is still missed by one mutant, and the pending row of the bench
keeps the figure with each survivor's cause. The new scenarios went into
existing runs, so the run list did not change. The tracer and the crossbar
probe reach inside the top and are not part of the bench. No other draw was
used. No run drives ``test_mode``, whose open clock gates reload the vector
registers in every cycle, because the interface gives no function in test
mode. The final bench passed the sign-off's design and bench checks, the
three-MAC bench (``make bench-macs3``), and all eleven runs on the RTL from
random starts 1 to 10. The gate-level runs were not repeated.
