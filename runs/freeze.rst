RTL freeze
==========

The RTL and the testbench were frozen at commit 508f1d7. The figures below
come from the layouts built from that commit and judged by the sign-off runs
recorded in runs/signoff.csv (report lines in runs/signoff/).

=============================== ======================= =======================
Figure                          cle_slice               cle_top
=============================== ======================= =======================
die (um)                        1008.48 x 642.60        2892.48 x 2067.66
outline ratio                   1.57:1 (core 1.594:1)   1.399:1
die area (mm2)                  0.648                   5.981
core area (mm2)                 0.613                   4.582
utilization at floorplan        51.98 %                 n/a (macro-led)
utilization, routed             62.8 %                  88.0 % (slices, SRAMs)
synthesized cells               18,380                  27,857
placed cells, no fill           22,353                  39,506
=============================== ======================= =======================

Utilization is standard-cell plus macro area over core area. The slice's
floorplan takes its core from the synthesized area at 52 %; the routed figure
includes the scan flops, the clock tree, repair buffers and hold delay
cells. The top's outline follows from the slice's abstract, the memories,
the 300 x 300 um keep-out, the channels and the 1.4:1 ratio
(doc/floorplan.rst); the plan's estimate was 2,620 x 1,870 um.

In all, 128,914 cells are placed, 4 x 22,353 in the slices and 39,502 in
the top besides the slices.

A later RTL change needs a reason from a report, a review finding or a
failing test, given in its commit.
