07: slices turned, short-edge pins back on the short edge
=========================================================

Run 04 moved the ring, scan and test pins of the slice (44) from the north
end of its west edge to the two ends of its north edge, because the
29.76 um gap between the two slices of a row could not carry all 155
short-edge wires of the east slice. The floorplan check failed on those 44
ports, and the requirement puts the broadcast, ring and scan ports on a
short edge.

The pins are back on the west edge, at its north end next to the port edge.
The gap is solved by orientation instead. The top floorplan reads the port
edge (that of ``bank_req_valid``) and the short edge (the one edge holding
every other signal pin) from the slice abstract and turns each slice so that
the port edge faces the strip and the short edge faces away from the other
slice of its row::

    floorplan: 155 slice pins on the west edge, 4.61 upright tracks per um, side channel 56.16 um
    floorplan: u_slice0                           MX    66.24  1409.94
    floorplan: u_slice1                           R180  1103.52  1409.94
    floorplan: u_slice2                           R0    66.24    11.34
    floorplan: u_slice3                           MY  1103.52    11.34

The west side channel is sized for the 155 wires at 60% of the upright
tracks (56.16 um, up from 30.24 um). On the east side the bank offset
already leaves 66.24 um to the east column. The die grew by 25.92 um in
width and 18.90 um in height.

The flow also repairs hold a second time with ``scan_en`` and
``test_mode`` free of case analysis, so that shift paths are seen. At both
levels that repair found nothing under its 0.05 ns margin, apart from one
pad cell in the slice on global routes; the shift-mode hold was already met
in run 06 (+0.060 ns at the fast corner, timed with this run's slice views).

========================================= ============== ==============
Figure                                    Run 06         This run
========================================= ============== ==============
slice pins on the west edge               111            155
slice WNS, slow, extracted (ns)           +1.307         +1.323
slice hold, fast, extracted (ns)          +0.096         +0.078
slice shift hold, fast (ns)               not timed      +0.078
top die (um)                              2864.64 x      2890.56 x
                                          2044.98        2063.88
gcell edges over cut capacity (tracks)    8 (16)         66 (69)
detailed route violations                 0              0
antenna violations after repair           0              0
top WNS, slow, extracted (ns)             +0.437         +0.509
top hold, fast, extracted (ns)            +0.060         +0.035
top shift hold, fast, extracted (ns)      +0.060         +0.035
top hold cells (tree, route)              718, 353       741, 332
top design area (um2)                     4,029,760      4,029,328
top static drop, VDD and VSS (typical)    not run        0.13%, 0.11%
========================================= ============== ==============

Every gcell edge over its cut capacity still has free tracks. The worst hold
at both corners and in both modes is the symbol FIFO's data input
``u_fifo.g_ram[1].u_ram.u_sram/A_DIN[28]``, 0.025 ns thinner than in run
06; the worst scan data pin keeps +0.128 ns and the worst in the slice
+0.109 ns. The worst setup path is ``u_writer.wreq_addr[5]``. Bank reads keep
1.003 (bank 0) to 1.195 ns (bank 2) at the slow corner. The slice's run 06
figures are those of its own run 04 layout.

The drop was estimated with 0.2 toggles a cycle on every data net (75.8 mW
for the top without the slices) and the analysis's default bumps, as
described in the floorplan note.

Sign-off's placement, grid, antenna, routing and macro checks were run on
this run's final DEF::

    PASS  placement    3 of 3 items passed, 28 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  routing      6 of 6 items passed, 486 s
    PASS  macros       15 of 15 items passed, 487 s

Its notes say that the router's checker skips some LEF58_ENCLOSURE rules of
the LEF, and that the routing check holds nets with a non-default rule to
the LEF's spacing.

Not run: the rest of sign-off, sign-off's drop check on a simulated workload,
the flat timing and scan checks on these layouts, and the slice's sign-off.
