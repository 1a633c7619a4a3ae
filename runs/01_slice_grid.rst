01: slice grid without core Metal5 straps
=========================================

The first floorplan runs used a stand-in netlist of the slice's ports with
the tap SRAM, before the slice RTL was in. The grid had Metal1 rails,
Metal5 straps along them at a 45.36 um pitch and TopMetal1 straps across at
50 um, with Metal1 and Metal5 both joined to TopMetal1.

The grid builder stopped on every VDD rail between two Metal5 straps::

    [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (168.4800, 30.4600) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Joining Metal1 to Metal5 as well, and defining the TopMetal1 straps first,
changed nothing. Without the core Metal5 straps the grid builds, with the
rails joined to TopMetal1 through via stacks at each crossing.

========================== ====================== ======================
Grid                       Core                   SRAM
========================== ====================== ======================
before                     Metal1, Metal5, TM1    Metal5 over its pins
after                      Metal1, TM1            Metal5 over all of it
========================== ====================== ======================

Metal5 now runs only over the SRAM, at a 20 um pitch, across its Metal4
supply pins (VDD!, VDDARRAY!, VSS!), which cover its whole height. Static
drop was not analysed in this run, so the 1.5% budget of the slice is still
open.
