05: top global route and the symbol FIFO's place
================================================

The first top run with the slice's own abstract (1008.96 x 642.60 um) and
the spread slice pins went through placement (WNS +0.031 ns with ideal
clocks) and the clock tree (+0.91 ns, 743 hold cells), and then failed
global routing by far::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 411% near (2764.8, 820.8) um.
    Total          2638089        713536           27.05%            12 / 16 / 14452
    worst slack max -7.234

A map of the congestion report in 100 um bins put nearly all of it in the
east column, around and west of the south FIFO memory (x = 1,900 to
2,860 um, y = 600 to 900 um). The FIFO memories sat beside the strip at the
column's west edge, each as wide as the column. North and south of them the
column held 0.5 mm2 of rows that reached the strip only through the
102.72 um channel between the last bank and the memory, or over the memory
on Metal5 and TopMetal1. The placer filled those rows with strip logic at
its target density (the strip alone has about 0.85 mm2 of rows for 0.6 mm2
of cells), and the routes back to the strip crowded the channel, with the
detours setting the -7.2 ns.

The memories now close the column at its two ends: the first under the
keep-out, the second over a 45 um band of rows that holds the ring node
beside the south pins. Rows north of the first memory are removed. The
column between them is one block of rows that joins the strip's east end.

============================== ============= ==============
Figure (global route)          Beside strip  Column ends
============================== ============= ==============
rows (mm2)                     1.74          1.63
overflow (tracks)              14,452        1,172
tightest area                  411%          218%
worst slack (ns)               -7.234        +0.421
worst hold (ns), unrepaired    +0.025        +0.004
============================== ============= ==============

The remaining overflow lay in the 29.76 um channels between the slices of a
row and at the west die edge, which run 04 took up. Both routes used the
same route settings (Metal2 cut by 0.5, Metal3 by 0.3, Metal4 and Metal5 by
0.1). Detailed routing was not run on either.
