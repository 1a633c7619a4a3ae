Tinian-CLE units
================

This note fixes the interfaces between the RTL units: the slice
micro-operation, the slice's internal timing as the sequencer relies on it,
and the ports of the top-level units. The operations and registers seen from
outside are in Tinian-CLE interface.

Files
-----

=============================== =====================================================
File                            Contents
=============================== =====================================================
``rtl/cle_defs.vh``             ```define CLE_MACS_PER_SLICE`` (2 or 3), uop field positions
``rtl/common/cle_clock_gate.v`` clock gate wrapper (sg13g2_slgcp_1), test enable
``rtl/common/cle_sync.v``       synchronizer wrapper, parameter ``STAGES`` (default 2)
``rtl/common/cle_reset_sync.v`` reset synchronizer, asynchronous assert, bypassed by test_mode
``rtl/slice/*.v``               ``cle_slice`` and its units
``rtl/top/*.v``                 ``cle_top`` and its units
=============================== =====================================================

Every module sits in a file of its own name. ``cle_slice`` and ``cle_top``
read ``CLE_MACS_PER_SLICE`` from ``rtl/cle_defs.vh`` (default 2), so that
the slice is instantiated with no parameter override. ``make bench-macs3``
runs the bench with the define set to 3.

Slice ports
-----------

=========================================== ====== =================================================
Port                                        Dir    Use
=========================================== ====== =================================================
``clk_core``, ``rst_core_n``                in     clock, synchronized reset from the top
``issue_valid``, ``issue_uop[113:0]``       in     micro-operation, registered on entry
``cfg_in_valid``, ``cfg_in_data[15:0]``     in     configuration segment in, registered
``cfg_out_valid``, ``cfg_out_data[15:0]``   out    configuration segment out, registered
``bank_req_valid``, ``bank_req_write``,
``bank_req_bank[2:0]``,
``bank_req_addr[8:0]``,
``bank_req_wdata[31:0]``                    out    bank request port, registered (latency edge 0)
``bank_rsp_valid``,
``bank_rsp_rdata[31:0]``                    in     bank return port, registered (latency edge 7)
``perm_out_valid``, ``perm_out_data[31:0]`` out    permute or symbol word, registered
``perm_in_valid``, ``perm_in_data[31:0]``   in     permuted word, registered
``red_out_valid``, ``red_out_data[79:0]``   out    partial sum (Q 79:40, I 39:0), registered
``red_in_valid``, ``red_in_data[31:0]``     in     reduced chip or sum (Q 31:16, I 15:0), registered
``scan_en``, ``test_mode``                  in     not registered
``scan_in[3:0]``, ``scan_out[3:0]``         in/out scan chains, stitched in the layout
=========================================== ====== =================================================

Micro-operation
---------------

``issue_uop`` is 114 bits. With ``issue_valid`` low the slice treats the
whole word as zero. The top drives each slice's word, and the words differ
only in the lane-specific fields: bank and row (each lane has its own
address), the lane selection of ``TWR`` and one-lane ``VMOVI`` by vop, and
the four fields of the local channels (ovsf, close, cen and restart).

========== =========== ==========================================================
Bits       Field       Meaning
========== =========== ==========================================================
3:0        vop         0 NOP, 1 VLD, 2 VST, 3 TLD, 4 TST, 5 TWR, 6 VMOVI, 7 VALU,
                       8 VSHIFT, 9 PSEND, 10 PRECV, 11 RSEND, 12 RRECV
6:4        vd          destination register
9:7        va          first source (VST, TST, PSEND, RSEND: the source)
12:10      vb          second source
15:13      func        VALU function; VSHIFT kind in 14:13
17:16      width       element width as the operation
18         sat         saturate
23:19      amount      VSHIFT amount
55:24      imm         VMOVI and TWR data
58:56      bank        bank of VLD, VST or the FIR sample read
67:59      row         row of VLD, VST or the FIR sample read
75:68      taddr       tap memory word (TLD, TST, TWR, FIR step)
76         fir_rd      FIR sample read of (bank, row) into slot
79:77      slot        sample window slot for fir_rd
80         fir_step    FIR step: tap read at taddr and MAC step
84:81      sidx        index of the first sample of the step
85         acc_first   the step's products start the sums
86         acc_last    the step is the last tap of the group
87         corr_valid  a reduced chip is on red_in this cycle
88         scr_i       scrambling chip I is -1
89         scr_q       scrambling chip Q is -1
94:90      ovsf        OVSF chip of local channel c is -1 (bit 90 + c)
99:95      close       the symbol of local channel c closes on this chip
104:100    cen         local channel c is enabled
105        drain       put channel drain_ch's symbol on perm_out
108:106    drain_ch    local channel to drain
113:109    restart     the sum of local channel c starts from this chip (bit 109 + c)
========== =========== ==========================================================

Local channel ``c`` of slice ``s`` is global channel ``4c + s``.

The top never sets, in one micro-operation, two users of one resource: the
bank port (VLD, VST, fir_rd), the tap memory (TLD, TST, TWR, fir_step),
``perm_out`` (PSEND, drain) and ``red_out`` (RSEND, the group's hold
registers).

Slice timing
------------

Cycle ``U`` is the cycle in which the micro-operation sits in the slice's
issue register. The top drives ``issue_uop`` in cycle ``U - 1``. Input
registers (``bank_rsp``, ``perm_in``, ``red_in``) capture at the end of the
cycle in which the top drives them and hold the value for the next cycle.

========================= ================================================================
Action                    Timing
========================= ================================================================
VLD, fir_rd               request port registered at the end of U (edge 0); return
                          registered at the end of U + 7 (edge 7); vd or the sample slot
                          written at the end of U + 8. Returns come in request order and
                          the slice keeps the destinations in a queue, so it needs no
                          fixed latency.
VST                       request with vs as data registered at the end of U
TLD                       tap memory read at the end of U, data captured at the end of
                          U + 1, vd written at the end of U + 2
TST, TWR                  tap memory written at the end of U
VMOVI                     vd written at the end of U
VALU, VSHIFT              operands registered at the end of U, vd written at the end of U + 1
PSEND                     perm_out registered from va at the end of U
PRECV                     vd written at the end of U from the perm_in register, when
                          perm_in_valid was captured high
RSEND                     red_out registered at the end of U: width 1 gives
                          I = sext(va[15:0]), Q = sext(va[31:16]); other widths give
                          I = sext(va[31:0]), Q = 0
RRECV                     vd written at the end of U from the red_in register, when
                          red_in_valid was captured high
fir_step                  tap read at the end of U; tap and samples ``sidx`` to
                          ``sidx + M - 1`` (modulo 16) captured at the end of U + 1;
                          products at U + 2; complex sums at U + 3; accumulate at U + 4
acc_last                  hold register k takes sum k at the end of U + 4;
                          red_out carries hold 0 at the end of U + 5, hold 1 at U + 6,
                          hold 2 at U + 7 (three MACs)
corr_valid (cycle R = U)  with red_in_valid captured high: despread value registered at
                          the end of R; accumulate at R + 1; hold of each closing
                          channel written at the end of R + 2
drain                     perm_out registered from hold drain_ch at the end of U;
                          needs U >= R + 3 for the chip that closed it
========================= ================================================================

A register written at the end of cycle X can be read by a micro-operation in
cycle X + 1 or later. The sample window is eight slots of one word; sample
``k`` (0 to 15) is half ``k mod 2`` of slot ``floor(k / 2)``, low half first.
A slot written at the end of U + 8 by a fir_rd is read by a fir_step whose U
is at least that fir_rd's U + 8.

The MACs multiply the tap by samples ``sidx + k`` for k = 0..M-1 into
accumulator k. Products are ``I = xI wI - xQ wQ`` and ``Q = xI wQ + xQ wI``
(25 bits); accumulators are 40 bits each for I and Q. With acc_first the
accumulator takes the product alone.

Despread value of chip ``y`` with scrambling chip ``(ci, cq)`` (each +1 or
-1): ``zI = ci yI + cq yQ``, ``zQ = ci yQ - cq yI``; channel c adds ``z`` or
``-z`` by its OVSF chip. On close the hold register takes
``sat16((acc + z' + 2^(k-1)) >> k)`` per component, and the accumulator
restarts from zero. With restart set, the channel's sum starts from this
chip's ``z`` alone. A channel with cen low keeps its accumulator at zero.

Configuration segment
---------------------

Packets are two words on consecutive cycles: a header, then data.
Header: bits 13:12 hop count, 11 write, 10 response, 2:0 register. A slice
acts on a request with hop count 0, reading or writing its register, and
sends on a response (bit 10 set, data the register's value after the
access). It forwards other requests with the hop count less one, and
responses unchanged. Every slice delays the segment by one register stage.
``cle_cfg_regs`` sends requests into slice 0 with the hop count equal to the
slice number and takes the response from slice 3's ``cfg_out``.

The slice's registers are ``SYM_SHIFT`` 0 to 4 and ``LOAD_LAT`` as
Tinian-CLE interface (Registers) gives them.

Top-level units
---------------

Load path
^^^^^^^^^

``cle_xbar`` holds the crossbar input registers (edge 1), the per-bank
arbiter, the return select (edge 5) and the return repeaters (edge 6). Each
``cle_bank`` holds its request register (edge 2), the SRAM (address latched
at edge 3) and the output capture register (edge 4).

``cle_xbar`` ports (lane ``s`` at bit ``s``, or bits ``[W*s +: W]``):

=================================== === =====================================================
Port                                Dir Use
=================================== === =====================================================
``clk``, ``rst_n``                  in  core clock and reset
``sreq_valid[3:0]``,
``sreq_write[3:0]``,
``sreq_bank[11:0]``,
``sreq_addr[35:0]``,
``sreq_wdata[127:0]``               in  slice request ports
``srsp_valid[3:0]``,
``srsp_rdata[127:0]``               out to the slice return ports (edge 6 registers)
``wreq_valid``, ``wreq_bank[2:0]``,
``wreq_addr[8:0]``,
``wreq_wdata[31:0]``                in  sample writer request, held until granted
``wreq_grant``                      out the writer's request is taken in this cycle
``breq_valid[7:0]``,
``breq_write[7:0]``,
``breq_addr[71:0]``,
``breq_wdata[255:0]``               out to the banks' request registers
``brsp_rdata[255:0]``               in  from the banks' capture registers
``conflict``                        out a slice request was refused in this cycle
=================================== === =====================================================

The arbiter grants each bank by fixed priority, slices 0 to 3, then the
writer. A refused slice request is an error: it raises ``conflict`` and an
assertion in ``cle_xbar`` fails.

``cle_bank`` ports: ``clk``, ``rst_n``, ``req_valid``, ``req_write``,
``req_addr[8:0]``, ``req_wdata[31:0]`` in; ``rsp_rdata[31:0]`` out.

``cle_smp_writer`` ports:

================================= ====== =====================================================
Port                              Dir    Use
================================= ====== =====================================================
``clk``, ``rst_n``                in
``smp_valid``, ``smp_data[31:0]`` in     top-level sample port
``smp_ready``                     out
``wreq_*``, ``wreq_grant``        out/in to ``cle_xbar``
``retain[11:0]``                  in     retained start R
``committed[11:0]``               out    committed chip count C
``wbank[2:0]``, ``whalf``         out    bank of the oldest buffered word; buffer half full
``overrun``                       out    one-cycle pulse per overrun cycle
================================= ====== =====================================================

Symbol FIFO and configuration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``cle_sym_fifo`` ports:

================================= === =====================================================
Port                              Dir Use
================================= === =====================================================
``clk_core``, ``rst_core_n``      in  write side (synchronized reset)
``mb_valid[3:0]``,
``mb_data[127:0]``                in  words of this cycle, stored lane 0 first
``mb_chip_valid``,
``mb_chip_data[31:0]``            in  a chip word, stored ahead of the lane words
``mb_last``                       in  this cycle ends a set
``free_words[9:0]``               out 512 less the words held (merge buffer and SRAM)
``wr_open``                       out the write side stores sets (else discards them)
``clk_sym``, ``rst_sym_n``        in  read side (synchronized reset)
``sym_valid``, ``sym_data[31:0]`` out symbol port
``sym_ready``                     in
``test_mode``                     in  clock gate enable
================================= === =====================================================

A set is the words of consecutive cycles up to one with ``mb_last``. The
merge buffer holds 24 words. The top never offers words that do not fit:
it keeps, besides ``free_words``, the words it has reserved and not yet
offered.

``cle_ring_node`` (clk_ring) and ``cle_cfg_regs`` (clk_core) exchange one
request at a time by a four-phase level handshake: ``ring_req``,
``ring_write``, ``ring_addr[7:0]``, ``ring_wdata[15:0]`` from the node,
``core_ack``, ``core_err``, ``core_rdata[15:0]`` back. Each side also sends a
clear request, set by its own reset and held until acknowledged
(``ring_rst_busy``, ``core_rst_busy``), and the acknowledge of the other
side's request (``ring_rst_ack``, ``core_rst_ack``). Each takes the other's
signals through ``cle_sync``.

``cle_cfg_regs`` outputs:

======================== ==================================================
Port                     Use
======================== ==================================================
``chip_out``             CTRL.chip_out
``red_shift[5:0]``       RED_SHIFT
``scr_init[17:0]``       scrambling x initial state
``ch_en[19:0]``          channel enables
``ch_sf[79:0]``          L of each channel, 4 bits each
``ch_code[179:0]``       code number of each channel, 9 bits each
``pat[127:0]``           permute patterns, pattern p at ``[64p +: 64]``
``cfg_out_valid``,
``cfg_out_data[15:0]``   to slice 0
======================== ==================================================

and inputs ``idle``, ``overrun_evt``, ``win_err_evt``, ``conflict_evt``,
``fifo_closed``, ``committed[11:0]``, ``retain[11:0]``, and the segment's
return ``cfg_in_valid``, ``cfg_in_data[15:0]`` from slice 3.

Reduction and permute
^^^^^^^^^^^^^^^^^^^^^

``cle_reduce`` takes the four slices' ``red_out`` words in the cycle they are
seen at the top (cycle X), registers them at the end of X, adds them at the
end of X + 1 and rounds or clips into its output register at the end of
X + 2, so ``out_valid`` is seen in X + 3. The output register drives
``red_in`` of all four slices.

================================= === =====================================================
Port                              Dir Use
================================= === =====================================================
``clk``, ``rst_n``                in
``in_valid[3:0]``,
``in_data[319:0]``                in  slices' red_out, slice s at ``[80s +: 80]``
``in_mode[1:0]``                  in  with the inputs: 0 filter chip, 1 complex 16-bit sum,
                                      2 32-bit sum
``red_shift[5:0]``                in  RED_SHIFT
``test_mode``                     in  clock gate enable
``out_valid``, ``out_mode[1:0]``,
``out_data[31:0]``                out result, registered
================================= === =====================================================

The result is taken when all four ``in_valid`` bits are high; any other
non-zero pattern is an error that an assertion reports.

``cle_permute`` captures the four ``perm_out`` words at the end of cycle X,
in registers that also feed the symbol FIFO, and registers the permuted
words at the end of X + 1, so they are seen at the slices' ``perm_in`` in
X + 2.

=============================== === =====================================================
Port                            Dir Use
=============================== === =====================================================
``clk``, ``rst_n``              in
``in_valid[3:0]``,
``in_data[127:0]``              in  slices' perm_out
``in_perm``, ``in_pattern``     in  with the inputs: permute them, with pattern 0 or 1
``pat[127:0]``                  in  patterns from ``cle_cfg_regs``
``test_mode``                   in  clock gate enable
``cap_valid[3:0]``,
``cap_data[127:0]``             out the capture registers (to the symbol FIFO's merge input)
``out_valid[3:0]``,
``out_data[127:0]``             out permuted words to the slices' perm_in, registered
=============================== === =====================================================

Control
^^^^^^^

``cle_op_port``, ``cle_sequencer`` with four ``cle_addr_gen``,
``cle_scramble_gen`` and ``cle_chan_gen`` are one design unit. The sequencer
issues operations into the slices in order, with the register scoreboard,
the bank schedule, the FIFO credits and the window checks. An operation
other than ``FIR`` stays at the head of the operation FIFO until its last
cycle and starts only after the last read and the last step of any filter.
A ``FIR`` leaves the head once its last group has started, and each group
takes its tap set and release flag with it. The next ``FIR`` continues the
group loop with no gap if ``CTRL.chip_out`` is that of the groups in flight,
and otherwise waits until their chips have left the pipeline. A group's
window error check takes the retained start that the releases of the groups
started before it set, including those still to come (specification,
Window management).

The chip path is autonomous. When ``cle_reduce`` produces a chip, it steps
the code generators and drives ``red_in`` and the micro-operation's channel
fields in the same cycle, and the sequencer drains closed symbols lane by
lane into ``cle_sym_fifo``. ``cle_chan_gen`` keeps a restart flag for each
channel (``restart_sum[19:0]``), set by ``CODE`` and while the channel is
disabled and cleared by the next chip it delivers. The flags go out as the
micro-operation's restart field with that chip.
