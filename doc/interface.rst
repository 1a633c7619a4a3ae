Tinian-CLE interface
====================

Tinian-CLE (``cle_top``) is the chip-level equalizer of the HSPA receiver. It
takes decoded 64-bit operations from the control processor, a sample stream
from the front-end filter and configuration over the on-chip ring, and hands
despread symbols to the symbol processor. This document gives what is seen at
the ports and in the registers, fully enough to verify the engine from it.
Internal timing that the ports do not show is given in Tinian-CLE
specification.

All numbers are two's complement unless stated. Bit 0 is the least
significant bit. A "word" is 32 bits.

Top-level ports
---------------

======================= ====== ========= =========================================================
Port                    Dir    Clock     Function
======================= ====== ========= =========================================================
``clk_core``            in               core clock, 117.5 MHz
``rst_core_n``          in     async     core domain reset, active low
``clk_sym``             in               symbol read clock, 61.44 MHz
``rst_sym_n``           in     async     symbol domain reset, active low
``clk_ring``            in               configuration ring clock, 30.72 MHz
``rst_ring_n``          in     async     ring domain reset, active low
``op_valid``            in     clk_core  operation offered
``op_ready``            out    clk_core  operation accepted when both are high
``op_data[63:0]``       in     clk_core  operation word
``op_idle``             out    clk_core  no operation queued or in progress, and every
                                         release of the retained start taken effect
``smp_valid``           in     clk_core  sample word offered
``smp_ready``           out    clk_core  sample word accepted when both are high
``smp_data[31:0]``      in     clk_core  two samples of one sampling instant
``sym_valid``           out    clk_sym   symbol word offered
``sym_ready``           in     clk_sym   symbol word taken when both are high
``sym_data[31:0]``      out    clk_sym   symbol, chip or vector word
``ring_in_valid``       in     clk_ring  ring word offered
``ring_in_ready``       out    clk_ring  ring word accepted when both are high
``ring_in_sop``         in     clk_ring  first word of a packet
``ring_in_data[15:0]``  in     clk_ring  ring word
``ring_out_valid``      out    clk_ring  ring word offered downstream
``ring_out_ready``      in     clk_ring  downstream accepts when both are high
``ring_out_sop``        out    clk_ring  first word of a packet
``ring_out_data[15:0]`` out    clk_ring  ring word
``scan_en``             in               scan shift enable
``test_mode``           in               test mode: clock gates open, reset synchronizers bypassed
``scan_in[19:0]``       in               scan chain inputs
``scan_out[19:0]``      out              scan chain outputs
======================= ====== ========= =========================================================

``test_mode`` serves scan test alone. With it high every clock gate is open,
so the registers written through a clock gate (vector registers, sample
window, accumulators, hold registers) load on every cycle, and the block
keeps neither its state nor its function.

Every valid/ready port transfers one word on each rising clock edge at which
both are high. A source never withdraws an offered word. ``op_ready`` and
``smp_ready`` are low while the core domain is in reset, ``ring_in_ready`` is
low while the ring domain is in reset, and ``sym_valid`` is low while either
side of the symbol FIFO is in reset or is waiting for the other side to clear.
After ``rst_core_n`` falls, ``sym_valid`` falls within four cycles of
``clk_sym``. Words taken before then are the next words in order.

Sample stream
-------------

One ``smp_data`` word carries the two antennas' samples of one sampling
instant at two samples per chip. Word number ``k`` (counted from 0 after the
core reset) carries ``x0[k]`` in bits 15:0 and ``x1[k]`` in bits 31:16. A
sample holds I in its low byte and Q in its high byte, each a signed 8-bit
number.

The engine stores the stream as four streams ``t = 2a + p`` (antenna ``a``,
polyphase branch ``p``) with ``s_t[j] = x_a[2j + p]``. Chip ``j`` is made of
the samples ``x_a[2j]`` and ``x_a[2j + 1]``. Window word ``i`` of stream ``t``
holds ``s_t[2i]`` in bits 15:0 and ``s_t[2i + 1]`` in bits 31:16, so the
input words ``4i`` to ``4i + 3`` complete word ``i`` of all four streams and
with it chips ``2i`` and ``2i + 1``.

Window word ``i`` (taken modulo 1024) of stream ``t`` lies in

- bank ``(floor(i / 4) + 2t) mod 8``,
- row ``128t + 4 floor((i mod 1024) / 32) + (i mod 4)``.

Chips are numbered modulo 4096. The writer publishes the committed chip count
``C``: chips below ``C`` are in the banks. The window protects chips
``R`` to ``R + 2047``, where ``R`` is the retained start. The writer accepts
input word ``4i`` only while chip ``2i + 1`` lies in the protected range,
that is ``(2i + 1 - R) mod 4096 < 2048``. Otherwise ``smp_ready`` is low.
If ``smp_valid`` is high in a cycle in which ``smp_ready`` is low because the
window is full, the sticky overrun bit in ``STATUS`` is set. A low
``smp_ready`` for a moment while the writer's buffer drains sets nothing.

After the core reset ``C = 0`` and ``R = 0``.

Symbol port
-----------

``sym_data`` carries three kinds of word, in the order in which the engine
produces them:

- a symbol: despread value, Q in bits 31:16 and I in bits 15:0;
- an equalized chip (only with ``CTRL.chip_out`` set): Q in 31:16, I in 15:0;
- a vector word from ``VOUT``: the four lane words of one vector register,
  lane 0 first.

For each chip, in the order the chips are produced, the port gives that chip
(with ``chip_out``) and then the symbols that close on that chip, in
ascending channel number. Words from a ``VOUT`` come after all chips and
symbols of filter operations issued before it, and before those of filter
operations issued after it.

The FIFO holds 512 words, and the read side's output registers hold up to
two more. The engine reserves FIFO space before it starts a filter group,
for every word that the group will produce, so a full FIFO holds the filter
back and never loses a word.

A reset of either domain closes the FIFO's write side until the exchange in
Resets and crossings has completed. After a symbol reset, the write side
refuses words from the core cycle in which the read side's clear request
reaches it until it reopens. ``STATUS`` bit 4 rises one core cycle later,
so words offered in that first cycle are refused while bit 4 is still 0.
Every core cycle in which the write side refuses a word offered to it sets
``STATUS`` bit 5, whatever the cause. Words that the FIFO had taken before
it closed are lost with its contents and set nothing.

Operations
----------

An operation is one 64-bit word. Bits 63:60 are the opcode. Operations take
effect in the order they are accepted. A field that an opcode does not use is
ignored. Vector registers are ``v0`` to ``v7``, 128 bits each, made of four
32-bit lanes; lane ``s`` is held by slice ``s``. Vector byte ``j`` (0 to 15)
is bits ``8(j mod 4) + 7`` to ``8(j mod 4)`` of lane ``floor(j / 4)``.

====== ======== ===============================================================
Code   Name     Fields and effect
====== ======== ===============================================================
0x0    NOP      none
0x1    VLD      vd = 59:57, base = 56:45, stride = 44:33. Lane ``s`` of vd is
                loaded from bank word ``A = (base + s * stride) mod 4096``,
                bank ``A[11:9]``, row ``A[8:0]``.
0x2    VST      vs = 59:57, base, stride as VLD. Lane ``s`` of vs is stored
                to bank word ``A``.
0x3    TLD      vd = 59:57, taddr = 55:48. Lane ``s`` of vd is loaded from
                word taddr of slice ``s``'s tap memory.
0x4    TST      vs = 59:57, taddr = 55:48. Lane ``s`` of vs is stored to
                word taddr of slice ``s``'s tap memory.
0x5    TWR      taddr = 55:48, lane = 47:46, data = 31:0. The word is stored
                to word taddr of the tap memory of slice ``lane``.
0x6    VMOVI    vd = 59:57, lane = 47:46, one = 45, data = 31:0. With one = 0
                every lane of vd is set to data; with one = 1 only lane
                ``lane``.
0x7    VALU     vd = 59:57, va = 56:54, vb = 53:51, func = 50:48,
                width = 47:46, sat = 45. Elementwise vd = va func vb.
0x8    VSHIFT   vd = 59:57, va = 56:54, width = 47:46, sat = 45, kind = 44:43,
                amount = 42:38. Elementwise vd = va shifted.
0x9    VPERM    vd = 59:57, va = 56:54, pattern = 53. Byte ``j`` of vd is
                byte ``P[j]`` of va, with ``P[j]`` = bits ``4j + 3`` to
                ``4j`` of the pattern register pair ``PAT`` number pattern.
0xA    VRED     vd = 59:57, va = 56:54, width = 47:46. Sum across the four
                lanes, written to every lane of vd (see below).
0xB    FIR      n0 = 59:48, groups = 47:38 (value + 1 groups), set = 37:35,
                rel = 34. Filter chips ``n0`` to ``n0 + M * (groups + 1) - 1``
                with tap set ``set``; M is the number of MACs per slice.
0xC    WIN      r = 59:48. The retained start becomes ``R = r`` once every
                earlier filter group has read its samples.
0xD    CODE     Restarts the scrambling and channelization codes at frame
                position 0, after every chip of earlier filter operations.
0xE    VOUT     vs = 59:57. The four lanes of vs go to the symbol FIFO,
                lane 0 first.
0xF    FENCE    Waits until every earlier operation has finished, all loads
                returned and all of its FIFO words written.
====== ======== ===============================================================

Element widths (``width``): 0 is 8 bits (four per lane), 1 is 16 bits (two per
lane), 2 is 32 bits, 3 is reserved and acts as 32 bits.

``VALU`` functions (``func``):

==== ======== =========================================================
func name     element result
==== ======== =========================================================
0    add      ``a + b``; with sat, clipped to the signed range
1    sub      ``a - b``; with sat, clipped to the signed range
2    and      ``a & b``
3    or       ``a | b``
4    xor      ``a ^ b``
5    min      signed minimum
6    max      signed maximum
7    avg      ``(a + b + 1) >> 1``, signed, computed one bit wider
==== ======== =========================================================

Without sat, add and sub wrap to the element width.

``VSHIFT`` kinds, with ``n = amount mod element width``:

==== =============================================================
kind element result
==== =============================================================
0    left shift by n; with sat, signed saturation to the element range
1    logical right shift by n
2    arithmetic right shift by n
3    arithmetic right shift by n with rounding, ``(a + 2^(n-1)) >> n``
     computed one bit wider (n = 0 gives a)
==== =============================================================

``VRED`` with width 1 treats each lane as a complex pair (Q in 31:16, I in
15:0) and gives ``Q = sat16(sum of Q)``, ``I = sat16(sum of I)``. With any
other width it gives the sum of the four lanes as signed 32-bit numbers,
wrapped to 32 bits.

Register hazards are resolved by the engine: an operation that reads or
writes a vector register waits until every earlier write of that register
has landed in all four lanes, loads included.

Bank access
-----------

Vector loads and stores use the flat bank address ``A`` (bank ``A[11:9]``, row
``A[8:0]``). Where two lanes of one ``VLD`` or ``VST`` fall into one bank, the
lower lane goes first and the higher one a cycle later. A load sees every
store and every sample write granted before it. Where lanes of one ``VST``
write one word, the highest lane's data remains.

A store and a sample write to the same word are not ordered against each
other: the word keeps whichever write is granted last. A store changes the
samples of its word until the writer writes that word again, so software
stores only to words whose samples no filter still needs.

Since lanes that share a bank go one after the other, no sequence of
operations makes the engine refuse a bank request. ``STATUS`` bit 3 stays 0
in operation and marks a fault of the engine.

Filter
------

The filter has 64 complex taps per antenna (two samples per chip). Output
chip ``n`` is

``y[n] = sum over a, p in {0, 1} and m = 0..31 of w[a][2m + p] * s_{2a+p}[n - m]``

with complex multiplication of the 8-bit sample by the 16-bit tap. The four
lane partial sums are added exactly, then each of I and Q is rounded and
clipped: ``sat16((sum + 2^(k-1)) >> k)`` with ``k = RED_SHIFT`` (no rounding
term for ``k = 0``).

Tap ``w[a][2m + p]`` of tap set ``q`` is held by slice ``s = floor(m / 8)``
at tap memory word ``32q + 8(2a + p) + (m mod 8)``, with I in bits 15:0 and Q
in bits 31:16.

A filter operation produces its chips in ascending order, in groups of M
adjacent chips. A group ``n..n+M-1`` starts only when its newest chip is
committed, ``(C - (n + M)) mod 4096 < 2048``. Software keeps each group's
newest chip at most ``R + 2047``, so with rel = 0 the whole filter must lie
within the window. A group past that limit waits until a core reset, because
every later operation waits behind it. If a group's oldest needed chip
``n - 31`` lies before the retained start, the sticky window error bit is set
and the group runs anyway. With rel = 1, once a group has read its samples
the retained start becomes ``n + M - 31``.

Despreading
-----------

There are 20 code channels, numbered 0 to 19. Channel ``g`` is enabled,
given its spreading factor ``SF = 2^L`` (L from 2 to 9) and its code number
``c`` by ``CH_CFG[g]``. The frame position ``i`` (0 to 38399) counts produced
chips from the last ``CODE`` operation or core reset and wraps at 38400.

- Channelization: the OVSF chip of code ``c`` at position ``i`` is ``-1``
  when ``popcount((i mod SF) & bitrev_L(c))`` is odd and ``+1`` otherwise.
- Scrambling: the downlink Gold code of the Technical Specification Group
  Radio Access Network, Spreading and modulation (FDD), section 5.2.2, with
  the x sequence started from ``SCR_INIT`` in place of its first 18 chips
  (bit 0 is x(0)) and the y sequence from all ones. Both sequences restart at
  frame position 0. The x sequence is loaded from ``SCR_INIT`` when
  ``CODE`` takes effect and at the wrap to frame position 0. After a core
  reset the first frame starts from 0x00001, so a new ``SCR_INIT`` takes
  effect with the next ``CODE``. I of the code is ``z(i)`` and Q is
  ``z(i + 131072)``, mapped 0 to +1 and 1 to -1.
- Each chip ``y`` is multiplied by the conjugate scrambling chip and the
  channel's OVSF chip, and summed over the symbol. A symbol of channel ``g``
  closes at every frame position with ``(i + 1) mod SF = 0``. Its value is
  ``sat16((acc + 2^(k-1)) >> k)`` for each of I and Q with
  ``k = SYM_SHIFT`` of the channel (no rounding term for ``k = 0``). The
  accumulators hold 27 bits for each of I and Q.

A disabled channel produces no symbols. ``CODE`` and enabling a channel
restart its sum, and its first symbol closes at the next frame position with
``(i + 1) mod SF = 0``. Enabling or changing a channel is meant to be
done with no filter operation in progress, followed by ``CODE``.

Configuration ring
------------------

The ring carries packets of two 16-bit words, header then data, with
``sop`` on the header.

===== ===================================================================
bits  header
===== ===================================================================
15:12 hop count. A request with hop count 0 is for this engine.
11    write (1) or read (0)
10    response (1) or request (0)
9     error (responses only)
8     zero
7:0   register address
===== ===================================================================

The node forwards responses unchanged and requests with a hop count above
zero with the count less one. It answers a request for the engine with a
response packet: hop count 0, the request's write bit and address, the error
bit, and as data the register's value after the access (zero on an error).
Packets leave ``ring_out`` whole, never interleaved. A word with ``sop`` low
where a header is expected is dropped, and a header where data is expected
drops the unfinished packet. After a ring reset the node ignores words until
the next ``sop``.

Error responses are given for an unmapped address, for any request while
the core domain is in reset, and after a reset of either the ring or the
core domain until the two have completed their reset exchange (a few ring
cycles), so a request in the first ring cycle after a reset is answered
with an error. An error response to a write means that the write took effect at
most once.

Registers
---------

All registers are 16 bits. Fields not listed read 0.

========= =============== ====== ===========================================================
Address   Name            Access Fields (reset value)
========= =============== ====== ===========================================================
0x00      ID              RO     0xC1E5
0x01      STATUS          RO/W1C 0 idle (RO), 1 overrun, 2 window error, 3 bank conflict,
                                 4 symbol FIFO closed (RO), 5 symbol word discarded; sticky
                                 bits cleared by writing 1
0x02      CTRL            RW     0 chip_out (0)
0x03      RED_SHIFT       RW     5:0 (13)
0x04      SCR_INIT_LO     RW     x initial state bits 15:0 (0x0001)
0x05      SCR_INIT_HI     RW     x initial state bits 17:16 (0)
0x08      WIN_COMMIT      RO     11:0 committed chip count C
0x09      WIN_RETAIN      RO     11:0 retained start R
0x10+g    CH_CFG g        RW     15 enable, 14:11 L, 8:0 code number (0); g = 0..19
0x40+4p+k PAT p.k         RW     bits 16k+15 to 16k of permute pattern p (identity:
                                 nibble j = j); p = 0..1, k = 0..3
0x80+8s+r SLICE s.r       RW     registers of slice s (below); r = 6 and 7 are unmapped
========= =============== ====== ===========================================================

Slice registers (``r``):

=== ========== ====== =================================================================
r   Name       Access Fields (reset value)
=== ========== ====== =================================================================
0-4 SYM_SHIFT  RW     3:0 symbol shift k of channel ``4r + s`` (0)
5   LOAD_LAT   RO/WC  3:0 longest load latency seen in cycles (0), 15:8 banks loaded
                      from (0), over every bank read of the slice, filter reads
                      included. Any write clears both.
=== ========== ====== =================================================================

``LOAD_LAT`` counts from the slice's registered request port to its
registered return port.

``STATUS`` bits:

=== ===================== ====== ========================================================
Bit Name                  Access State, or event that sets the bit
=== ===================== ====== ========================================================
0   idle                  RO     ``op_idle`` high
1   overrun               W1C    a sample word offered into a full window
2   window error          W1C    a filter group reaching before the retained start
3   bank conflict         W1C    a bank request refused (never in operation)
4   symbol FIFO closed    RO     the symbol FIFO's write side not open
5   symbol word discarded W1C    a word offered to the symbol FIFO's write side and
                                 refused
=== ===================== ====== ========================================================

The sticky bits 1, 2, 3 and 5 are set in every core cycle with their event.
They read 0 after the core reset and stay set until a write with a 1 in the
bit. A 0 leaves the bit as it is, and an event in the core cycle of the
clearing write leaves its bit set. A symbol reset or a ring reset never
clears them.

A ring access reaches ``STATUS`` in one core cycle, in which a clearing
write acts. The answer, to a read or a write, gives the sticky bits with
every event up to the end of that cycle, and bits 0 and 4 as they are in the
next core cycle.

Resets and crossings
--------------------

Each of ``rst_core_n``, ``rst_sym_n`` and ``rst_ring_n`` resets its own domain
alone. Assertion is asynchronous, release is synchronized to the domain's
clock. No register is reset by another domain's reset.

Core reset alone:

- ``op_ready`` and ``smp_ready`` fall. Queued operations, bank contents'
  meaning (``C = 0``, ``R = 0``), vector registers, accumulators and all
  configuration registers return to their reset values. Bank and tap memory
  contents are kept but not meaningful.
- The symbol FIFO's write side closes. The read side clears and stops
  offering words. The FIFO reopens empty only after both sides have seen
  each other cleared.
- ``STATUS`` bit 5 returns to 0 with the other sticky bits.
- The ring node answers engine requests with errors until the core has come
  out of reset and both sides have seen each other idle. A request that the
  core has not executed when its reset arrives gets an error response and is
  not executed after the reset. One that it has executed is answered
  normally.

Symbol reset alone:

- ``sym_valid`` falls. The core closes the FIFO's write side: words of
  symbol sets produced while it is closed are discarded whole, and the FIFO
  reopens empty at a set boundary once both sides have seen each other
  cleared. Filter operations go on. The credits follow from the empty FIFO
  less the words still in flight.
- Discarded words set ``STATUS`` bit 5, which the symbol reset does not
  clear.

Ring reset alone:

- ``ring_in_ready`` falls, and ``ring_out_valid`` falls with any packet half
  sent. A request that the core was executing completes in the core; its
  response is lost. The core accepts a new request only after it has seen
  the ring side idle after its reset.
- ``STATUS`` keeps its sticky bits, bit 5 included.

A domain whose reset is shorter than the other domain's clock period still
completes this exchange: each side keeps its crossing closed until the other
side has returned a synchronized sign that it is cleared.

The interface gives no cycle count for the FIFO's exchange. The words of an
operation taken in the first core cycles after a core release may therefore
be kept or dropped, also where the core and symbol resets overlap in either
order. Software waits until ``STATUS`` bit 4 reads 0 before it relies on
them. Dropped words set ``STATUS`` bit 5, so operations issued after a reset
and before bit 4 falls can leave bit 5 set.
