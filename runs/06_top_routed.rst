06: first routed top, to the merged GDS
=======================================

With the slice pins of run 04 and the FIFO layout of run 05, ``make
cle_top-finish`` took the top from synthesis to ``final/final.def`` and
``final/final.gds`` in about 1.5 minutes on 8 threads. Five things had to
change on the way.

Global routing capacity. The route hook first cut Metal2 by 0.5, Metal3 by
0.3 and Metal4 and Metal5 by 0.1 over the whole die, as the slice does. In
the 29.76 um channel between two slices that left about 100 upright tracks
for 111 wires, and the channel stayed the tightest area (115%). The hook
now cuts Metal2 and Metal3 only over the two row areas and leaves the other
layers whole. In a trial global route the overflow against the cut capacity
fell from 255 to 144 tracks, none of them in the channels. In this run the
router left 16 tracks over the cut capacity on 8 gcell edges, all of which
have free tracks.

Hold after extraction. With 0.1 ns in hand at global routing, the fast
corner kept 0.036 ns after extraction, on the symbol FIFO's data inputs,
whose nets reach both memories at the two ends of the east column. A margin
of 0.25 ns left 0.104 ns but took 3,840 delay cells; 0.15 ns leaves about
0.06 ns for 341.

Scan. The stitch matched synchronizer stages by a pattern that the
database's escaped names (``stage\[0\]``) never met, so no synchronizer
stayed together and a chain could end on a first stage. Names are now
matched without escapes (20 two- and three-stage synchronizers in the core
domain, 13 in the symbol domain and 4 in the ring domain), and the stitch
stops on such an end; fed a chain whose last segment was reversed, it
stopped with::

    scan_stitch: synchronizer stage u_cfg.u_req_sync.stage\[0\]$_DFF_PP0_ before scan_out[0]

Chains through a slice now take one lockup latch before the slice and end
on a top flop. With the twenty chains of the current RTL, each chain through
a slice takes 190 to 192 top flops beside the slice chain (580 or 581), and
the two top-only chains 772, so no chain holds more than 772 flops.

GDS merge. KLayout counts relative LEF paths from the DEF's folder, so the
slice abstract was not found and the merge stopped on a cell without
layout. The merge script now makes every path absolute.

Placement regions. Sign-off's placement check failed 2,109 tree and repair
buffers in the bank regions::

    fail legal: check_placement: region placement (2109): rebuffer11960, rebuffer6715 and 2107 more

It reads an inclusive region as a fence. The finish hook removes the regions,
which only guided placement, before the final database is written.

=============================== ============= =============
Figure                          First route   This run
=============================== ============= =============
WNS, slow, extracted (ns)       +0.585        +0.437
worst hold, both corners (ns)   +0.036        +0.060
hold cells (tree, route)        n/a           718, 353
detailed route violations       0             0
design area (um2)               4,029,040     4,029,760
=============================== ============= =============

The top RTL changed between the two runs (sequencer, configuration
registers, two scan ports), which moves the setup figure; the worst path is
now a sequencer bank address register (+0.437 ns). Routed and extracted at
the slow corner, bank reads keep 0.962 (bank 0) to 1.184 ns, the clock
reaches the slice pins at about 0.76 ns and the top registers at up to
2.06 ns, and the worst hold at a slice input is 0.81 ns.

Sign-off's placement, grid, macro and routing checks pass on this run's
DEF. Not run: the rest of sign-off, the static drop, and the strict antenna
deck on the merged GDS.
