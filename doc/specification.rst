Tinian-CLE specification
========================

Tinian-CLE is the chip-level equalizer of the HSPA receiver, built in IHP
SG13G2 at 117.5 MHz. It is a 128-bit vector engine made of four 32-bit lane
slices. It runs a 64-tap, two-antenna complex FIR over a banked window of
samples, adds the four lane partial sums into one equalized chip, and
despreads every chip on 20 code channels into symbols. The ports, operations,
registers and reset behaviour are in Tinian-CLE interface, and the
micro-operation, slice timing and unit ports in Tinian-CLE units.

The organization follows the paper on a SIMD vector ASIP for an HSDPA
equalizer receiver: eight vector registers and accumulators 2.5 times the
register width (section II.A), the 128-bit vector and the WCDMA code
generators and correlators (section IV), and the special 8-bit complex FIR
operation (section V). The split of the work into filtering with a complex MAC
and despreading with descrambling follows "ASIP Architecture Implementation
of Channel Equalization Algorithms for MIMO Systems in WCDMA Downlink",
sections II and III.B.

Units
-----

The slice (``cle_slice``) is hardened once and placed four times as
``u_slice0`` to ``u_slice3``. Slice ``s`` holds lane ``s`` of every vector
register.

=================== ==============================================================
Slice unit          Contents
=================== ==============================================================
``slice_vrf``       lane of v0 to v7, eight 32-bit registers
``slice_mac``       M copies: 8-bit I/Q sample by 16-bit I/Q tap, products, then
                    the complex sums (25 bits each for I and Q)
``slice_acc``       M accumulators and M hold registers, 80 bits each (I and Q of
                    40 bits)
``slice_alu``       ALU and shifter on 8, 16 and 32-bit elements, rounding and
                    saturation
``slice_corr``      five code channels, each a 27-bit I and Q accumulator and a
                    32-bit hold register for the finished symbol
``slice_tap_ram``   256x32 SRAM: eight tap sets of 32 words, or workspace for
                    ``TLD`` and ``TST``
``slice_smp_win``   sample window, eight slots of one word, and the capture of a
                    step's samples
``slice_ctrl``      issue register and decode, port registers, load queue,
                    configuration segment with ``SYM_SHIFT`` and ``LOAD_LAT``
=================== ==============================================================

M is ``MACS_PER_SLICE`` (```CLE_MACS_PER_SLICE``), 2 or 3.

===================== ============================================================
Top unit              Contents
===================== ============================================================
``cle_op_port``       operation FIFO on the operation port, idle status
``cle_sequencer``     issue in order, register scoreboard, bank schedule, FIFO
                      credits, window checks, symbol drain
``cle_addr_gen``      four copies, one per lane: bank and row of every VLD, VST
                      and sample read
``cle_scramble_gen``  downlink Gold code, two 18-bit LFSRs, frame position
``cle_chan_gen``      OVSF chips, symbol closes and enables of the 20 channels
``cle_xbar``          crossbar input registers, per-bank arbiter, return select
                      and repeaters
``cle_bank``          eight copies: request register, 512x32 SRAM, output capture
``cle_smp_writer``    sample input buffer (two rows of four stream words), stream
                      split, bank mapping, committed count
``cle_permute``       byte permute across the lanes, capture of the symbol words
``cle_reduce``        exact sum of the four 80-bit partials, rounding and
                      clipping, broadcast on ``red_in``
``cle_sym_fifo``      512-word dual-clock FIFO on two 2P 256x32 SRAMs, 24-word
                      merge buffer on the write side
``cle_ring_node``     ring node on ``clk_ring``
``cle_cfg_regs``      registers on ``clk_core``, requests into the slices'
                      configuration segment
===================== ============================================================

SRAMs, clock gates and synchronizers are reached only through wrappers
(``cle_bank``, ``cle_sym_ram``, ``slice_tap_ram``, ``cle_clock_gate``,
``cle_sync``, ``cle_reset_sync``).

Pipelines
---------

The slice timing as the sequencer sees it is in Tinian-CLE units (Slice
timing). Each stage below holds at most one long operator, so that it fits
8.51 ns at the slow corner.

MAC and accumulate
^^^^^^^^^^^^^^^^^^

=========== ==============================================================
Cycle       Stage
=========== ==============================================================
U           tap SRAM read (5.13 ns access)
U + 1       tap and M samples captured
U + 2       four 8x16 real products per MAC
U + 3       complex sums, 25 bits each
U + 4       40-bit accumulate, or hold register takes the sum on the last tap
U + 5 ...   hold registers leave on ``red_out``, one per cycle, chip order
=========== ==============================================================

The accumulate is one cycle, so a group's last product and the next group's
first product arrive on consecutive cycles. On the last tap every
accumulator copies its sum into its own hold register and takes the next
product alone, so the loop never waits for the reduction port. The hold
registers are free again long before the next group's last tap, 32 cycles
later.

Forty bits per component is the accumulator width of the reference
organization. A chip needs 32 products of 25 bits per slice, which use 30 of
them.

The sequencer marks step 0 of every group as the first, and the first step
loads each accumulator with its product alone. A core reset clears the step
flags with the accumulators, so no sum is read before a group's first step
and the accumulators' reset value never reaches a port.

Reduction and correlator
^^^^^^^^^^^^^^^^^^^^^^^^

``cle_reduce`` registers the four partials, adds them exactly in the next
cycle and rounds and clips in the third. The correlators take a group's
first chip in cycle U + 10, where U is the cycle of the group's last tap,
and the other chips one a cycle after it.

Every slice despreads the chip on its own five channels (global channel
``4c + s`` is local channel ``c`` of slice ``s``). The descrambled value is
registered in the first cycle, every enabled channel adds it or its negative
in the second, and each closing channel rounds and clips into its hold
register in the third. The descrambled component is 18 bits, because a chip
clipped to -32768 on both rails gives +65536, and a spreading factor of 512
adds 9 bits, hence 27-bit accumulators. The shifted sum fits 16 bits when
bits 26 down to 15 + ``SYM_SHIFT`` all equal the sign bit, and is clipped
otherwise.

A channel's sum starts again with the first chip after each close, after
``CODE`` and after the channel is enabled. The slice handles the close on its
own, and for the other two the channel generator sends a restart flag with
the chip (Tinian-CLE units, Control).

ALU
^^^

``VALU`` and ``VSHIFT`` take one cycle after their operands are registered.
That stage holds either the add with its saturation or the shifter, each a
short fraction of the period, so it is not split. ``VPERM`` goes through
``cle_permute`` and ``VRED`` through ``cle_reduce``, each on its way out of
the slices and back.

Filter schedule
---------------

Taps
^^^^

A group computes M adjacent chips ``n`` to ``n + M - 1``. Slice ``s`` holds
tap offsets ``m = 8s`` to ``8s + 7`` of each of the four streams, which is 32
taps and one tap set of 32 words. It reads one tap per cycle from its own
SRAM and multiplies it by M samples of the same stream, one for each chip of
the group. The group loop is therefore 32 cycles, four segments of eight
cycles, one per stream.

========== ================= ===================
M          chips per group   cycles per chip
========== ================= ===================
2          2                 32 / 2 = 16.0
3          3                 32 / 3 = 10.67
========== ================= ===================

At M = 2 the loop just reaches the target of 16 cycles per chip, so it must
never stall for its own reasons. It waits only for the window (a group's
newest chip not yet committed) and for FIFO credits.

The loop also runs on from one filter operation to the next. The sequencer
takes a ``FIR`` from the queue once its last group has started, and every
group keeps its own tap set and release flag. A following ``FIR`` with the
same ``CTRL.chip_out`` therefore starts its first group 32 cycles after the
previous operation's last group, as within an operation, and its window
error check takes the releases of the previous operation's groups that are
still to come (Window management). A ``FIR`` whose
``chip_out`` differs from the groups in flight waits until their chips have
left the pipeline, so that the reservations and the chip words agree. Every
other operation, loads and stores included, starts only after the filter's
last read and last step.

Sample reads
^^^^^^^^^^^^

Within a segment, step ``j`` (0 to 7) uses tap ``m = 8s + 7 - j`` and samples
``b + j`` to ``b + j + M - 1`` of the stream, with ``b = n - 8s - 7``. A
segment therefore needs ``M + 7`` consecutive samples: five bank words at
M = 2, and five or six at M = 3, where ``b`` changes parity from group to
group. The words go into consecutive slots of the eight-slot window,
continuing from the previous segment's slots modulo 8, so that the samples
of a step are always consecutive modulo 16.

A word must be requested at least eight cycles before the first step that
uses it. The sequencer requests the words of a segment on consecutive
cycles, word ``d`` in cycle ``d`` of an eight-cycle period, ten cycles ahead
of the segment's first step. Word ``d`` is first used no earlier than step
``d - 2``, so every word is in its slot in time, and an overwritten slot has
had its last reader before the new word lands.

========== ========================= =====================
M          request cycles            cycles with no request
========== ========================= =====================
2          0 to 4                    5, 6, 7
3          0 to 4, or 0 to 5         5, 6, 7, or 6, 7
========== ========================= =====================

The next group's window and credit checks are made in the last request
cycle of the current group, 11 cycles ahead of the next group's first step.
When they pass, requests and steps go on with no gap.

A slice sends 20 requests per group at M = 2 and 22 on average at M = 3,
so the four slices use 2.5 or 2.75 of the eight bank slots per cycle.

Bank mapping
^^^^^^^^^^^^

The mapping of window words to banks is in Tinian-CLE interface (Sample
stream). All four slices run the same schedule in the same cycles, on the
same stream ``t`` and the same word ``d`` of their segments. Slice ``s``
reads four words behind slice 0 (its taps are 8s chips older). With ``i0``
the first word of slice 0's segment, slice ``s`` reads word
``i = i0 + d - 4s`` in bank

``(floor((i0 + d) / 4) - s + 2t) mod 8``.

The four banks of a cycle are ``k``, ``k - 1``, ``k - 2`` and ``k - 3``
modulo 8, always distinct, so no slice ever waits. The same holds modulo
1024, since 256 is a multiple of 8. A mapping with the bank in the low word
bits puts slices 0 and 2 on one bank in every read.

Writer share
^^^^^^^^^^^^

The writer stores one bank word per input word. The arbiter serves it after
the slices, in any bank that no slice takes in that cycle. The cycles with
no slice request (three in eight at M = 2, at least two at M = 3) leave it
every bank, so during a filter the writer gets at least 0.375 or 0.25 words
per cycle. The filter consumes two input words per chip, 0.125 or 0.19 words
per cycle, and the field rate of 7.68 Msample/s per antenna brings one word
every 15.3 cycles (0.065 words per cycle, a chip every 30.6 cycles). The
filter thus runs at 1.9 times real time at M = 2, and the writer keeps ahead
of it whenever the stream allows.

Outside a filter, ``VLD`` and ``VST`` can take the writer's bank in every
cycle. When the writer's buffer is half full, the sequencer holds back the
lane of a ``VLD`` or ``VST`` that would take the writer's bank for a cycle.
Filter reads are never held back. A held-back lane returns later than the
others, which is why the scoreboard waits for all four lanes of a load.

Bank conflicts
^^^^^^^^^^^^^^

The crossbar grants a bank to one slice a cycle, lower slices first, and
sets ``STATUS`` bit 3 when it refuses a slice. The sequencer never lets two
slices ask one bank in one cycle, so the bit and every priority term past
slice 0 form an error path that no operation sequence reaches:

- Filter reads of one cycle fall in four different banks (Bank mapping).
- A lane of a ``VLD`` or ``VST`` waits while a lower lane of the same
  operation is still pending on its bank, so lanes that share a bank go one
  per cycle, lowest first.
- Loads and stores start only from the idle mode, one at a time, and only
  after the filter's last read and last step. A load's lanes therefore never
  share a cycle with filter reads or with another operation's lanes. In the
  bench the first lane of a load reached the crossbar 16 cycles after the
  filter's last read.

No test can set the bit or exercise the priority chain. Every run checks
that the bit reads 0 at its end, and an assertion in ``cle_xbar`` fails a
run on any refused request.

Window management
-----------------

The writer publishes the committed chip count ``C`` and the sequencer owns
the retained start ``R``. Both are chip numbers modulo 4096, twice the
window of 2048 chips. Chips 31 and 2079 share a bank word, and only bit 11,
the wrap bit, tells a committed chip from one that has been overwritten.

``R`` moves only by releases, which are the ``rel`` bit of a filter group
and ``WIN``. No other event moves it, so the window stays protected while no
filter is running. A release takes effect only after the last sample read of
its group has returned, so a write that the new ``R`` allows is always
granted after that read.

When it starts a group's reads, the sequencer checks the group start rule
of Tinian-CLE interface (Filter) against ``C``, and the window error rule
against the ``R`` that the releases of every group started before it set.
A group starts 32 cycles after the one before it, before that group's
release has taken effect, so the check takes the value of the last group
started with rel = 1 whose release is still to come: the group in its
reads, or else the group whose release waits for its reads to return. With
no such group it takes ``R``. The writer checks its accept rule against
``R`` for every fourth input word, one cycle ahead of its registered
``smp_ready``.

Symbol path
-----------

A symbol waits in its channel's hold register until the sequencer drains
it. Draining goes by local channel ``c`` from 0 to 4. In one cycle all four
slices put channel ``c`` on ``perm_out``, and ``cle_permute`` captures the
four words. The FIFO's merge buffer stores them lane 0 first, so the words
leave in ascending global channel number. The chip word (with
``CTRL.chip_out``) is stored ahead of them. The words of one chip form a
set, and so do the four words of a ``VOUT``.

The merge buffer takes up to five words per cycle (four lanes and the chip
word) and writes one word per cycle into the SRAMs. With every spreading
factor at least 4, all 20 channels close together at most once in four
chips. That chip gives 21 words against 24 places, and the next such chip
comes at least 33 cycles later (64 at M = 2).

Before a group starts, the sequencer counts the words it will produce: the
chip words and every symbol that closes on its chips, from the frame
position and the channels' spreading factors. The group starts only if that
many words are free. The free count is ``free_words`` from the FIFO less
every word already reserved and not yet offered to it, so words in the
correlators' hold registers, on the way through the permute registers and in
the merge buffer all count as occupied. ``VOUT`` reserves its four words the
same way.

While the symbol domain is in reset or has not finished its reset exchange,
``wr_open`` is low and the write side discards every set whole. It reopens
at a set boundary, with the credits recomputed from the empty FIFO less the
words still in flight.

Load path
---------

Every bank-slice pair passes the same eight registers, so the load latency
is exactly 7 cycles for all 32 pairs. It counts from the slice's request
port register (edge 0) to its return port register (edge 7).

==== ====================================== ================================= ==========================================
Edge Register                               Placed                            Reason
==== ====================================== ================================= ==========================================
0    slice request port                     slice, at its port edge           slice side of the port budget
1    crossbar input                         centre strip, opposite the slice  takes the top side of the port budget
2    bank request, after arbitration and    beside the bank's pins            arbitration and the leg to the bank share
     bank select                                                              one cycle
3    SRAM address latch                     in the macro                      full setup from a nearby register
4    SRAM output capture                    beside the bank's pins            access leaves no time for a wire
5    crossbar return, 8:1 bank select       centre strip                      select and the leg from the bank
6    return repeater                        strip edge nearest the slice      splits the return leg
7    slice return port                      slice, at its port edge           slice side of the port budget
==== ====================================== ================================= ==========================================

The 512x32 access is 6.38 to 6.45 ns at the slow corner. With 5% OCV on
6.45 ns (6.77 ns) and the 0.26 ns setup uncertainty, 1.48 ns of the period
remain for the wire and the capture flop's setup, so the capture register
must sit at the pins. No other leg is longer than about 1.25 mm in the
floorplan.

SRAM input hold binds at the slow corner. The address hold is 0.85 to
0.92 ns there, against 0.34 ns clock-to-output of a scan flop beside the
pins, so the path misses by about 0.56 ns (0.24 ns at the fast corner).
Every SRAM input that a register drives gets one or two delay cells.
Counting every address, data and enable input:

=========================== ====== ================= =========
SRAM                        count  inputs each       inputs
=========================== ====== ================= =========
512x32 sample bank          8      44 (9 + 32 + 3)   352
2P 256x32 symbol FIFO       2      54 (43 A, 11 B)   108
256x32 tap memory (slice)   4      43 (8 + 32 + 3)   172
=========================== ====== ================= =========

That is 460 inputs in the top, 43 in each slice and 632 in all. Tied pins
(byte masks, BIST, ``A_DLY`` and ``B_DLY``) need none. The cell budgets
carry these cells.

Memories
--------

=============================== ===== ====== ================ =========== ==============================
Macro                           Count Level  Size (um)        Slow access Use
=============================== ===== ====== ================ =========== ==============================
RM_IHPSG13_1P_512x32_c2_bm_bist 8     top    416.64 x 191.34  6.38 ns     sample banks
RM_IHPSG13_1P_256x32_c2_bm_bist 4     slice  416.64 x 118.78  5.13 ns     taps and workspace
RM_IHPSG13_2P_256x32_c2_bm_bist 2     top    702.83 x 136.97  5.25 ns     symbol FIFO (A on clk_core,
                                                                          B on clk_sym)
=============================== ===== ====== ================ =========== ==============================

Every macro has its pins on one long edge, blocks Metal1 to Metal4 and has
its supply pins on Metal4. BIST inputs are tied off, and ``A_DLY`` and
``B_DLY`` are tied to 1.

The eight banks hold exactly the window: 2048 chips, two antennas, two
samples per chip and 16 bits per sample are 8 x 512 x 32 bits.

Clocks, resets and crossings
----------------------------

=========== ========== ========== ==================================================
Clock       Frequency  Period     Logic
=========== ========== ========== ==================================================
clk_core    117.5 MHz  8.5106 ns  slices, sequencer, banks, FIFO write side, registers
clk_sym     61.44 MHz  16.276 ns  FIFO read side, symbol port
clk_ring    30.72 MHz  32.552 ns  ring node
=========== ========== ========== ==================================================

The three clocks are asynchronous to each other. Every register and every
SRAM port is clocked on the rising edge of its domain's clock, through a
clock gate where it has one. The slices have ``clk_core`` only, and every
crossing sits in the top:

================================ ================================================
Crossing                         Method
================================ ================================================
FIFO pointers                    Gray code through ``cle_sync``, one stage more
                                 than the reset flags
ring request and response        four-phase level handshake, data held while the
                                 request is high
reset state of each side         level through ``cle_sync``, reset exchange below
resets                           ``cle_reset_sync`` per domain, asynchronous
                                 assertion, release on the domain's clock
================================ ================================================

Every domain is reset alone and no register takes another domain's reset.
The two sides of the symbol FIFO exchange a clear request and a clear
acknowledge each way, every level through a two-stage ``cle_sync``:

#. A side that is reset closes, clears its pointer and its synchronizers
   and raises its clear request.
#. The other side, seeing the request, closes, clears its own pointer and
   raises its clear acknowledge. It holds the acknowledge while it sees the
   request.
#. The reset side, seeing the acknowledge, lowers its request.
#. The other side, seeing the request low, lowers its acknowledge.
#. The reset side waits until it sees the acknowledge low.

A side opens when it sees no clear request from the other side and has no
acknowledge of its own raised. The write side opens only at a set boundary.
Two sides reset together each answer the other's request. Every level is
held until the other side has shown that it saw it, so the exchange
completes whatever the reset length and the clock ratio. The Gray pointer
synchronizers have three stages against the flags' two, so a pointer torn by
a reset reaches the far side no earlier than the request that closes it.

The ring crossing follows the same rule with the two busy levels of
Tinian-CLE units (Symbol FIFO and configuration), each raised by its own
side's reset and held until the other side has answered.

On the ring crossing the node drops its request when it sees the core busy
and raises a new one only with the acknowledge low and the core open. The
core acts only on a request rise seen after its own exchange, so no request
runs twice.

Scan and clock gating
---------------------

Every flop is a scan flop. A slice has four chains. The top has 20:

=================== ========== ==============================================
Chain (port bit)    Clock      Contents
=================== ========== ==============================================
4s + k              clk_core   top segment, chain k of slice s, one top flop
16, 17              clk_core   top logic only
18                  clk_sym    FIFO read side
19                  clk_ring   ring node
=================== ========== ==============================================

The plan had 16 core chains. At the first stitch the top's own logic held
4,597 core flops and each slice 2,321 (chains of 578 to 581), 13,881 core
flops in all against 16 x 800 = 12,800, so two core chains of top logic
were added. Sixteen slice chains leave 16 x 219 flops of room beside them
and the two new chains 1,600, 5,104 in all for the top's core flops.

A chain holds at most 800 flops, so a top segment takes at most 800 less its
slice chain. The last flop of the top segment drives the slice's scan input,
and the chain ends on the top flop nearest its scan output port, so every
scan output leaves a flop. No lockup latch is used at the slice boundary: a
latch open on the low phase would hand the bit to the slice half a period
late, outside the slice's scan-input budget (5.1 ns in the functional mode,
10 ns in shift), while the slice's registers are clocked within a few tens
of picoseconds of the top registers' mean and the shift-mode hold repair
covers the difference. No chain ends on a synchronizer's first stage.
``scan_en`` gets a buffer tree.

Clock gates are instantiated through ``cle_clock_gate`` on the vector
registers, sample window, accumulators and hold registers, MAC, ALU and
correlator pipelines, permute and reduction registers and the FIFO write
side, and on the held registers listed under Power. ``test_mode`` forces
every gate on and bypasses the reset synchronizers. The bank capture registers are not gated (the SRAM output
leaves no time for it).

Budgets
-------

Every timing check uses 3% of the period as setup uncertainty, 50 ps as hold
uncertainty and 5% OCV (derates of 0.95 and 1.05 on cells and wires).

Each slice pin faces the spine in all four places, because the port edge
faces the centre strip and the short-edge pins sit at the end next to it.
One budget set therefore holds everywhere. The top's side may use 60% of the
period, from its register to the slice pin. The slice keeps the rest less
the uncertainty.

============================ ========== ========= ============= ===========
Interface                    Clock      Period    Outside       Inside
============================ ========== ========= ============= ===========
slice data ports             clk_core   8.5106    5.1 (top)     3.155
``op_*``                     clk_core   8.5106    3.0           5.255
``smp_*``                    clk_core   8.5106    4.25          4.005
``sym_*``                    clk_sym    16.276    6.5           9.288
``ring_*``                   clk_ring   32.552    13.0          18.575
``scan_*``                   shift      40.0      10.0          28.8
============================ ========== ========= ============= ===========

Times are in ns. Inside is period less outside less setup uncertainty. The
operation port is tight because the control processor abuts the block, and
the sample stream comes from across the die. In shift mode every clock runs
at 25 MHz.

Static IR drop is held to 3% of the supply, split as 1.5% (18 mV at 1.2 V)
in the slice and 1.5% in the top, since the two add.

Transition and load limits
^^^^^^^^^^^^^^^^^^^^^^^^^^

Both levels set the same limits at the slow corner. The placement and tree
repairs hold every pin to them, the ECO stage repairs any limit that the
routed wires break, and the sign-off judges the data limit at both levels.

=============== ========== ==================================================
Nets            Limit      Reason
=============== ========== ==================================================
data            1.263 ns   the cells' last table point below their 2.51 ns
                           edge, about 15% of the period
clock network   0.20 ns    keeps register clock pins under the sign-off's
                           150 ps at the typical corner (slow to typical
                           ratio 1.58 in release 1.0)
SRAM inputs     0.595 ns   the memories' own Liberty limit, the edge of their
                           setup and hold tables
slice outputs   0.30 pF    the load that the slice is timed with
=============== ========== ==================================================

OpenSTA takes a transition limit only for the design, its ports and its
clocks, so the SRAM inputs keep their Liberty limit and no tighter one.

Slice port conditions
^^^^^^^^^^^^^^^^^^^^^

The slice is timed under the worst conditions that it meets in place, and
the top holds every slice pin to them. Holding the slice inputs to a
buffer-driven edge instead would have meant a buffer at most slice inputs,
since in release 1.0 828 of the 932 slice input pins were over 0.5 ns.

* Each slice input is driven by ``sg13g2_buf_1`` through 0.17 pF, which
  gives 1.1 to 1.2 ns at the input cells at the slow corner. The buffer's
  own delay (about 0.85 ns) comes on top of the 5.1 ns budget.
* Each slice output carries 0.30 pF, above the 0.283 pF that the routed top
  put on any slice output in the limits build.
* The top's design transition limit holds the slice input slews, and a
  ``set_max_capacitance`` on the slice output pins holds their loads.

The project's budget check reads both conditions from the slice's
constraints and judges each of the four copies against them.

Power
-----

The power target is at most 87.5 mW at the typical corner on the sustained
workload, the bench's workload run of 195,204 ns, with each slice counted
at the power of its own run.

A register group that holds its value between loads is clocked through a
``cle_clock_gate`` whose enable is the group's load condition, in place of
a feedback multiplexer. Gates in front of registers with an asynchronous
reset also open while the reset is asserted, so that those registers are
cleared at a clock edge even where the synchronized reset is low from
power-up. ``test_mode`` opens every gate, so that the scan chains shift
through every register. The groups gated in release 1.1 are:

=========== ========================================== ===== ======================================
Unit        Registers                                  Gates Enable
=========== ========================================== ===== ======================================
u_seq       ``busy`` scoreboard counters, 4 each        8    write to that vector register, or busy
u_seq       ``group_n``, ``groups_left``                1    filter or group start
u_seq       ``retain``                                  1    window step, or the last release write
u_seq       read and pending step fields (36)           1    group start
u_seq       ``release_value``                           1    last tap of a read
u_seq       ``step_h0``, ``step_words``, ``step_set``   1    step due
u_seq       ``drained``                                 1    drain
u_seq       ``queue_data``, ``queue_close``, 52 each    4    push to that entry
u_cfg       channel settings, 14 each                   20   write to that channel
u_cfg       pattern words, 16 each                      8    write to that word
u_cfg       ``red_shift``, ``scr_init[15:0]``           2    write to that register
u_cfg       ``cfg_out_data``                            1    request header or slice data
u_cfg       ``core_rdata``, ``core_err``                1    answer load
u_op_port   operation entries, 63 each                  4    push at that entry
u_writer    sample buffer half-words, 16 each           16   accepted word into that half-word
u_writer    ``fill_row``                                1    last word of a row
u_ctrl      load destination queue entries, 12 each     8    push to that entry
u_ctrl      ``red_out_data``                            1    reduction send or hold
u_ctrl      bank request fields (45)                    1    load, store or filter read
u_ctrl      ``perm_out_data``                           1    permute send or drain
u_ctrl      ``shift``, 4 a channel                      5    configuration store to that channel
u_ctrl      ``cfg_out_data``, ``cfg_data_phase``        1    ``cfg_valid``
u_ctrl      ``latency_max``, ``banks_seen``             1    latency clear or a return
u_ctrl      ``cfg_mine``, ``cfg_write``, ``cfg_reg``    1    header word
u_ctrl      ``perm_data``, ``red_data``, ``cfg_word``   3    their input valids
u_corr      ``fresh``                                   1    ``despread_valid``
=========== ========================================== ===== ======================================

``perm_data``, ``red_data`` and ``cfg_word`` loaded in every cycle before
release 1.1. Each is read only in the cycle after its input valid, so each
now loads only then. The crossbar and the bank capture registers load in
every cycle and stay ungated.

The clock trees are built from cells of sizes 2 to 8 (buffers at the top,
buffers and inverters in the slice), with an ``sg13g2_buf_2`` driving every
cluster of sinks.

Floorplan
---------

Tinian-CLE top floorplan gives the outline, macro and pin placement, the
grid and the per-bank slack. In short, the top is a 1.4:1 rectangle (about
2,620 x 1,870 um, an estimate) with a 300 x 300 um keep-out at its northeast
corner. The centre strip runs west to east and holds the sequencer, crossbar,
permute, reduction, code generators and FIFO control. One row of four banks
lies on each side of it, and one row of two slices beyond each bank row,
with the slice port edges facing the strip. Each slice is mirrored or
turned so that its short-edge pins face the die's west side or the east
column, never the slice beside it. Two banks sit under each slice, so one
pin layout of the slice meets the channels in all four places. The FIFO SRAMs are at the east end, and the
ring node in the southeast. The slice is a 1.6:1 rectangle at 52% starting
utilization, with its tap SRAM along the long edge opposite its port edge.

Sizing
------

``MACS_PER_SLICE`` is planned at 2. After the first synthesis it is set to
whichever of 2 and 3 brings the slice nearer 16,000 cells. Both sizes were
synthesized with the functional constraints, and 2 is the nearer, so it
stays. Counts are of synthesized cells, SRAMs included, and placed cells
without fill.

====================== ============ ============================= ==================
Level                  Estimate     Synthesis                     Placed and routed
====================== ============ ============================= ==================
cle_slice, M = 2       16,000       18,146                        22,518
cle_slice, M = 3       not made     21,370 (trial 21,668)         26,359
cle_top, own cells     13,000       24,773                        40,089
cle_top at M = 3, own  not made     24,845                        40,775
unique                 29,000       42,919                        62,607
unique at M = 3                     46,215                        67,134
placed                 77,000                                     130,161
placed at M = 3                                                   146,211
====================== ============ ============================= ==================

The rows at M = 3 are the three-MAC derivative (release 1.4), whose first
full pass gave them (run 16, the sign-off runs of ``cle_slice_m3`` and
``cle_top_m3``). Its slice synthesized 298 cells under the trial, with the
ECO's RTL and the flow's own synthesis script, and its top's own logic is
83 cells above release 1.3's 24,762. At the top the MAC count reaches only
the code generator's issue terms and the sequencer's group of chips.

The top's own logic is twice the plan's estimate. The largest parts are the
crossbar with its per-slice tag pipelines (about 4,600 cells), the symbol
FIFO's 24-word merge buffer with five inputs (about 4,700), the reduction and
permute networks (about 3,000 each) and the sequencer (about 3,400). The
placed top adds about 1,600 antenna diodes at the slice pins and 1,520 hold
delay cells, and both levels carry their spare cells and ties (594 in the
slice, 1,332 at the top). The figures come from the release 1.2 build (release 1.1
synthesized the top to 24,710 cells against the slice views of its own
layout), whose sign-off runs are recorded in runs/signoff.csv. Release
1.1 placed 22,011 and 39,659 cells. Release 1.0 had 18,380
and 27,264 synthesized cells; the clock gates of release 1.1 took out the
hold multiplexers. At the RTL freeze the
top synthesized to 27,857 cells; its synthesis changed with the slice's
timing views once the slice had its ECO stage.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a fix
found after the masks are made needs new metal and via masks only. A
metal-only fix in this design is one of three kinds: a changed decode or
enable (a few gates), a new status or control bit (a register and a few
gates, possibly behind a clock gate), or a timing or drive fix (a buffer).
Each group holds the cells for one fix of any of these kinds:

====================== ====== ======================================================
Cell                   Count  Use
====================== ====== ======================================================
``sg13g2_inv_1``       2      inversion, polarity of an enable
``sg13g2_nand2_1``     1      decode
``sg13g2_nor2_1``      1      decode
``sg13g2_a21oi_1``     1      enable with an override (and-or-invert)
``sg13g2_o21ai_1``     1      enable with a mask (or-and-invert)
``sg13g2_xor2_1``      1      parity, compare, conditional inversion
``sg13g2_xnor2_1``     1      compare
``sg13g2_mux2_1``      1      select between an old and a new source
``sg13g2_buf_4``       1      drive of a long or heavy net
``sg13g2_sdfrbpq_1``   2      new state bit, the design's own register with reset
``sg13g2_slgcp_1``     1      clock gate of a new register group, the wrapper's cell
====================== ====== ======================================================

Every input of a spare cell is tied low through tie cells of its own group
(``sg13g2_tielo``, at most eight pins each), and every output is left open.
A spare register therefore sits in reset with its clock and data low, and
the spare clock gate stays shut. The spares are created in the placement
stage, after global placement and before legalisation, with the prefix
``spare_gNNN_`` (group number, then the cell's name in the group). They are
placed only in rows, so never in the top's keep-out, in a channel or in a
macro halo, which have no rows, and never under a placement blockage (the
slice's channel over its tap memory). Spare gates and tie cells are marked
``dont_touch``, so no repair or sizing changes them. Spare registers are
not marked, because the tree builder stops on a ``dont_touch`` register, but
with their clock pins tied they belong to no clock tree and lie on no timed
path, so neither the tree nor any repair reaches them. They are created after
the scan chains are stitched and take no part in them.

Spacing follows from the delay of the wire that a fix adds. A fix usually
runs one wire from the design to the spare and one back. At the slow corner
an ``x1`` driver adds 4.35 ps per fF and the signal wire estimate is
0.173 fF per um, so each micron of a leg costs about 0.75 ps. With every
register within 150 um of a complete group's centre, two legs add at most
about 0.23 ns, under 3% of the 8.51 ns period; the spare buffer cuts its leg
to about 0.22 ps per um. The groups are laid on a lattice turned by 45 degrees
whose diamonds of 130 um tile the core, one group at each point whose
diamond holds a register, moved to the nearest free row point. Each group
spans two rows and about 40 um, which leaves 20 um of the 150 um for
legalisation.

The count follows from the spacing and falls at about 2% of each level's
logic cells:

============ ======= =========== ========= ========== ========== ================
Level        Groups  Spare cells Tie cells Area (um2) Share of   Largest
                                                      logic      distance (um)
============ ======= =========== ========= ========== ========== ================
cle_slice    33      429         165       9,879      2.0 %      129.8
cle_top      74      962         370       22,154     2.5 %      137.9
============ ======= =========== ========= ========== ========== ================

The share is of the level's placed cells other than fill, macros, spares and
their ties. The figures come from the spare-cell lists of the release 1.2
build, which
``make handoff`` delivers with each level as ``LEVEL.spares.csv``
(instance, cell, x and y of the cell's origin in um, group).
``make LEVEL-check-spares`` writes the list from the routed DEF and fails
unless every group is complete, every spare input is tied by its own group,
no spare output is connected and every register lies within the distance.

Sign-off figures
----------------

================================= ============================= ===========================
Figure                            Target                        Result
================================= ============================= ===========================
cycles per chip (workload)        at most 16 (11 at M = 3)      16.00 (10.67 at M = 3)
load latency, largest of 32 pairs at most 7 cycles              7, every pair
farthest bank, slack, slow corner 0 or more                     +1.123 ns setup (bank 0)
farthest bank, slack, fast corner 0 or more                     +0.159 ns hold (bank 0)
================================= ============================= ===========================

The workload prints ``FIGURE cycles_per_chip``, the core cycles from the
arrival at the symbol port of chip 127 (counted from 0) to that of chip 895,
over the 768 chips between, with the window preloaded and the stream at the
field rate. The two chips stand at the same place in the group and in the
symbol pattern, and the span crosses the boundary of the two filter
operations. A loop without a stall then reads 32 / M. The load-latency run
prints ``FIGURE load_latency_cycles`` from the slices' ``LOAD_LAT``
registers and asserts the latency of every pair, so the gate-level runs of
the sign-off check it on both netlists too. The
farthest bank is the one whose load path has the least setup slack at the
slow corner, with maximum RC: bank 0 in the release 1.6 build, on its SRAM
to capture register leg. Its least hold slack at the fast corner, with
minimum RC, is on the request register to SRAM leg. The figures come from
the flat timing check of the two-MAC top in the release 1.6 build (``make
cle_top-check-timing``, run record 19) and the bench of its sign-off runs.
The flat timing report lists every leg of all 32
bank-slice pairs at both corners.

Logic that no port shows
------------------------

The mutant check of the top leaves six survivors on the release 1.1 RTL
(mutant numbers of its draw) that change no port in any run. The reason of
each follows from the RTL, and the run record of the top mutants gives the
tests tried on release 1.0, whose draw numbered the crossbar's mutant 11.

====== ========================================= ==================================================
Mutant Change                                    Why no port shows it
====== ========================================= ==================================================
10     bank 7 grants slice 2 as well when        two slices never ask one bank in one cycle (Bank
       slice 0 or 1 asks for it                  conflicts)
14     the permute unit's ``cap_perm`` is not    it only opens the gate of ``out_data``, which is
       reset                                     read only with ``out_valid``, and that follows
                                                 the reset ``cap_valid``
16     one accumulator of slice 0 is not reset   every group's first step overwrites it
20     v5 of slice 0 written on the falling      the scoreboard releases a reader one cycle after
       clock edge                                the write lands, and a later write comes after
                                                 every earlier read
22     the write side's synchronizer of the      it only brings the write side's acknowledge two
       read side's clear request is not reset    core cycles forward, and the equally long request
                                                 path of the same exchange sets the reopening
24     the first FIFO SRAM written on the        a word is read at least three symbol cycles after
       falling clock edge                        its write, and rewritten three core cycles after
                                                 its read, through the pointer synchronizers
====== ========================================= ==================================================

Since release 1.2 the probe of the project checks (Checks inside the design)
tests the rules behind mutants 14 to 24 inside the design: the permute
output holds in reset, the accumulators and each side's synchronizers read
zero in their reset, and vector registers and SRAM words change only on the
rising edge. Each of its checks failed on a copy of the RTL with the
mutant's fault put in by hand. The sign-off's bench may not reach inside the
design and its mutant check does not run the probe, so the check's figure
does not count these tests. Nothing tests mutant 10, whose case no operation
sequence reaches.

RTL freeze
----------

The RTL and the testbench were frozen at commit 508f1d7, once both levels had
been through layout and sign-off and the gate-level runs from random starts
had passed. From then on an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit. The outline, areas,
utilization and cell counts at freeze are in the freeze record of the runs.

Changes after the base layers
-----------------------------

Release 1.3 adds one status bit to the top on the base layers of release
1.2 (commit 3c0aac3), with new metal and vias only. ``STATUS`` bit 5,
symbol word discarded, is set in every core cycle in which the symbol
FIFO's write side refuses a word that is offered to it, whatever the cause.
It is sticky and is cleared by writing 1 to it, as bits 1 to 3 are, and
otherwise only by the core reset. Tinian-CLE interface gives the field and
its reset (Registers, and Resets and crossings). The change is one register
and ten gates in the top, and the slice does not change.

The write side stores a word only while it is live:

- ``wr_live = wr_state == OPEN && !rd_clear_req_seen``
- ``discard_evt = any_word && !wr_live``

Here ``any_word`` is any of the lane valids ``mb_valid[3:0]`` or the chip
word's ``mb_chip_valid``. In the core cycle in which the write side first
sees the read side's clear request, its state is still open, so
``wr_open`` is high and bit 4 reads 0, yet a word offered in that cycle is
refused. An event built from bit 4 alone misses that cycle, which is why
the bit is set from ``wr_live``.

Gates
^^^^^

The patch is made from spare cells of release 1.2. Its inputs are nets of
the base, found by their function through buffers and inverter pairs: the
complements of the four lane valids and of the chip word's valid at the
FIFO's offer gates, ``wr_live``, the decode of a write to ``STATUS`` (the
clearing term of bit 1), the ``STATUS`` address decode, ``ring_wdata[5]``
and the read term of bit 5 at the last gate before the answer register.

============== ====================== ===================================================
Signal         Cell                   Function
============== ====================== ===================================================
lanes 0 and 1  ``sg13g2_nand2_1``     a word of lane 0 or 1 is offered
lanes 2 and 3  ``sg13g2_nand2_1``     a word of lane 2 or 3 is offered
lanes idle     ``sg13g2_nor2_1``      no lane word is offered
event          ``sg13g2_a21oi_1``     ``!((lanes idle & no chip word) | wr_live)``,
                                      which is ``any_word & !wr_live``
clear          ``sg13g2_inv_1``       a write to ``STATUS``
keep           ``sg13g2_nand2_1``     ``!(clear & ring_wdata[5])``
next state     ``sg13g2_a21oi_1`` and ``(bit & keep) | event``
               ``sg13g2_inv_1``
bit            ``sg13g2_sdfrbpq_1``   the register, on ``clk_core`` with the core reset
read value     ``sg13g2_inv_1``       the answer's old bit 5 term in true polarity
read term      ``sg13g2_a21oi_1``     ``!((bit & STATUS address) | read value)``, in
                                      place of the old term at the answer's last gate
============== ====================== ===================================================

The register is clocked from the ``clk_core`` leaf
``clknet_leaf_293_clk_core``, which drove 5 sinks and now drives 6 against
the fanout limit of 8. Its reset comes from a buffered copy of the core
reset and its scan enable from a copy of ``scan_en`` with room for a load.
It is placed in scan chain 2 between ``u_chan.chip_pos[8]`` and
``u_chan.chip_pos[0]``, which hang on the same leaf, so every flop stays on
a chain and that chain is one flop longer. The link from the new register
to ``u_chan.chip_pos[0]`` meets hold in shift mode with its wire alone.

Method
^^^^^^

- The frozen RTL, bench, interface and scripts stay as in release 1.2, so
  the flow still builds release 1.2's database. Every RTL, model, bench or
  interface change of release 1.3 is a patch applied to a copy of the
  sources, which the ECO's synthesis, bench and sign-off read.
- The ECO starts only if the routed DEF and GDS of both levels carry
  release 1.2's checksums.
- A script edits release 1.2's routed top. It finds the base signals by
  query, takes the nearest free spare of each kind from the groups that
  were complete before the change, and connects the patch.
- Only the changed nets are routed, in Metal1 to Metal4, with antennas
  cured in metal. The router moves other nets' wires to make way, so the
  routing runs in a scratch copy where every other net near the change is
  held as fixed wiring, and only the changed nets' wiring is spliced back
  into the edited layout. A spare whose pin the base route has covered is
  passed over in a further attempt.
- The spliced layout is checked for rule violations and wiring faults,
  extracted and timed at each corner and mode, and a miss stops the stage.
  The repair rounds of the release 1.2 ECO stage do not run, since they
  create, move and resize cells.
- The ECO has its own sign-off configuration with the limits of the top.
  Its frozen check holds the base layers, ports, pins, outline, clock tree
  and every layer from Via4 up to release 1.2's routed top, and its goals
  allow no cell to be added, removed, moved or resized.

What it leaves
^^^^^^^^^^^^^^

The ECO uses 11 spare cells in groups 37, 47, 66 and 69 and changes the
masks of Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal4 and
Via3 change even with the routing held to Metal3, because the router lays
the tapped nets' wiring again. The front-end layers, the cells, the power
grid and every layer from Via4 up stay those of release 1.2. Of the top's
74 groups, 70 are still complete, and each used group has no free cell of
at least one kind left (group 66 has no inverter).

The 150 um distance of the spare cells binds the base layers, and the
spare check holds every register to it. After a metal ECO the base layers
are fixed and the distance to a complete group can only grow, so it is
reported and not held. The spare check of the ECO'd top writes each
register's distance to the nearest complete group, and run record 15 gives
the reach that remains around the used groups.
