04: slice pins spread for the top's channels
============================================

The slice had its 259 bus pins packed at 0.96 um around ``clk_core`` in the
middle of the north edge (x = 427.58 to 678.14 um), and its 155 broadcast,
ring, scan and test pins on the north end of the west edge. At the top the
port edge of each slice faces two banks, which block Metal1 to Metal4, with
one channel at the slice's middle and one at its east end. Packed pins meet
the bank edge and the middle channel in a 250 um stretch.

We spread the bus pins over the north edge in bus groups, one free slot
between groups, at a common pitch of 3.36 um (seven Metal4 tracks). The
groups ``red_out`` and ``bank_req`` lie west of the clock pin, ``bank_rsp``,
``perm_out``, ``perm_in`` and ``red_in`` east of it, so the pins run from
x = 74 to 958 um. Each pin over a bank then has its own TopMetal1 track
(2.28 um) beside the slice.

The first top global route with the spread pins still overflowed in the
channel between the two slices of a row, which is 29.76 um wide::

    [INFO GRT-9011] Tightest area (1022.4, 1396.8) (1051.2, 1425.6) um: 218% of what detailed routing can fill

All of the right-hand slice's west-edge wires must cross the line of its port
edge inside that channel, which has 62 Metal2, 62 Metal4 and 13 TopMetal1
tracks, 137 in all, for 155 wires. No pin order on the short edges
changes that count, since the two edges facing the channel belong to the two
slices. The ring, scan and test pins (44) therefore moved to the two ends of
the north edge, at 0.96 um: ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out`` and ``cfg_in`` from x = 4.8 um, ``cfg_out`` from 1004.16 um down.
At the top both ends face a channel beside the banks in all four places.
The west edge keeps ``rst_core_n`` and ``issue_*`` (111 pins).

==================================== ============ ============ ============
Figure                               Before       Spread       Ends moved
==================================== ============ ============ ============
slice WNS, final (ns)                +1.492       +1.236       +1.307
slice hold, final (ns)               +0.065       +0.092       +0.096
slice DRC                            0            0            0
top global route overflow            n/a          1,172        255
==================================== ============ ============ ============

The "Before" slice column is run 03, with the RTL of that time; the slice
RTL changed since (about 200 fewer cells), so the area figures are not
compared. Both top routes used the same settings (Metal2 cut by 0.5,
Metal3 by 0.3) and the symbol FIFO layout of run 05. The slice's sign-off
was not run on the new layout.
