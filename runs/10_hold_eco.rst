10: hold margin at the top, and the ECO stage
=============================================

The sign-off of the RTL freeze layouts passed hold at the top with
+0.037 ns at the fast corner, where flat timing of the same layout read
+0.078 ns. We read the ten worst hold endpoints of the sign-off at the fast
corner, functional mode, by timing the freeze database against the
sign-off's own fast-corner SPEF, which gives the sign-off's slack to the
picosecond. Flat timing is the project's flat-timing check on the same
layout (routed netlists, the flow's nominal extraction).

========================================= ===================== =============== ========== =======
Endpoint                                  Start                 Kind            Sign-off   Flat
========================================= ===================== =============== ========== =======
``u_fifo.g_ram[1]`` ``A_ADDR[6]``         ``wr_ptr[6]``         SRAM input      +0.037     +0.082
``u_fifo.g_ram[1]`` ``A_DIN[25]``         ``g_merge[1]`` word   SRAM input      +0.038     +0.078
``u_fifo.g_ram[1]`` ``A_ADDR[2]``         ``wr_ptr[2]``         SRAM input      +0.055     +0.095
``u_fifo.g_ram[0]`` ``A_DIN[25]``         ``g_merge[1]`` word   SRAM input      +0.058     +0.087
``u_fifo.g_ram[0]`` ``A_ADDR[2]``         ``wr_ptr[2]``         SRAM input      +0.059     +0.081
``u_fifo.g_ram[0]`` ``A_ADDR[1]``         ``wr_ptr[1]``         SRAM input      +0.066     +0.089
``u_fifo.g_ram[1]`` ``A_DIN[22]``         ``g_merge[7]`` word   SRAM input      +0.072     +0.108
``u_fifo.g_ram[1]`` ``B_ADDR[2]``         ``rd_ptr[2]``         SRAM input      +0.074     +0.092
``u_fifo.g_ram[1]`` ``A_DIN[11]``         ``g_merge[4]`` word   SRAM input      +0.075     n/a
``u_fifo.g_ram[1]`` ``A_DIN[10]``         ``g_merge[0]`` word   SRAM input      +0.078     +0.111
========================================= ===================== =============== ========== =======

All ten are inputs of the two symbol FIFO SRAMs. No slice pin, lockup
latch or synchronizer is among them; the worst of those (the ring node's
synchronizers and the reset removal checks) kept +0.17 ns or more. The
``A_DIN[11]`` path is not among the fifteen worst of the flat run, so its
flat figure was not read.

Cause. The route stage repairs hold on global-route estimates with a margin
of 0.15 ns, and the SRAMs have large hold times (0.27 to 0.36 ns) that grow
with the input slew. Two things took the margin away after routing:

- The sign-off times the fast corner with minimum RC (capacitance 0.88 times
  nominal), the flow and flat timing with nominal RC.
- The layout tool's own extraction reads the clock tree faster than
  OpenROAD's, which the sign-off uses. On the worst path the SRAM's clock
  arrived at 0.89 ns in flat timing and at 0.94 ns in sign-off, while the
  launching flop's clock moved less (0.88 and 0.91 ns).

So the margin was set on parasitics that the sign-off does not use. Raising
it at global route was tried in run 06 (0.25 ns left 0.10 ns but took 3,840
delay cells), so we fixed it at the cause instead.

Fix. A new stage, ``eco``, sits between routing and fill. It extracts the
routed DEF with OpenROAD and the kit's rules, writes one SPEF for each
corner (capacitance scaled 1.12 for slow and 0.88 for fast), reads them into
the routed database, repairs setup to 0.3 ns and hold to 0.1 ns on those
parasitics, and routes the touched nets again. Timing at the stage's start
matched the sign-off's (+0.037 ns hold on the freeze layout, at the same
endpoint). The slice runs the same stage.

The top was rebuilt from the new slice views, and its layout changed with
them. Extracted, it read -0.274 ns of setup at the slow corner, on the
operation port's counter (``u_seq.step_pending`` to ``u_op_port.count[1]``),
where global routing had shown +0.533 ns: three weak drivers on long wires
(an ``inv_1`` at 0.19 pF with 1.21 ns of slew). That is why the stage
repairs setup as well; eight upsized cells took it to +0.304 ns. The budget
limits on the slice inputs and the scan chains without lockup latches
(integration notes) then changed the top once more. In that build, which is
the release layout, the routed top entered the ECO stage at +0.485 ns setup
and +0.029 ns hold, and left it at +0.485 ns and +0.139 ns with 262 hold
buffers and 53 resized cells.

=============================== ================ ================
Figure                          Freeze layouts   ECO stage
=============================== ================ ================
top setup, sign-off (ns)        +0.336           +0.487
top hold, sign-off (ns)         +0.037           +0.131
slice setup, sign-off (ns)      +1.417           +1.417
slice hold, sign-off (ns)       +0.058           +0.139
flat timing, setup / hold (ns)  +0.640 / +0.078  +0.488 / +0.133
top hold buffers, ECO stage     n/a              262
slice hold buffers, ECO stage   n/a              228
detailed route violations       0                0
=============================== ================ ================

The flat timing figures of the ECO column use the corner parasitics
(maximum RC at the slow corner, minimum at the fast), the freeze column the
nominal ones, so the two columns differ in method as well as layout.

The ten endpoints of the table above all keep more than +0.16 ns in the
first ECO build. In the release layout the worst hold at the top is
+0.131 ns, on the scan input of the symbol side's chain (``scan_in[18]`` to
``u_fifo.sym_data[31]``), then +0.139 ns into bank 2's SRAM and +0.142 ns
between two words of the FIFO's merge buffer, all above the repair's
0.1 ns target.

The sign-off figures are from the whole sign-off run of each level of the
build of commit a0d9983 (``runs/signoff.csv``); the earlier ECO build was
judged by ``signoff run --only slack,electrical`` at commit ca5e42d.
