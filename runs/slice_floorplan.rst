Slice floorplan: supply rails at the core edge and the bank channel
====================================================================

Level ``gsr_slice``, stages ``2_floorplan`` to ``6_placed``, RTL with ``PRODUCERS = 16``.

Outer rails lost their vias
---------------------------

The first floorplan had the die equal to the core. pdngen dropped the vias of the bottom VSS
rail, which half lies outside the die, and the grid check then failed::

    [WARNING PDN-0195] Removing 1626 via(s) between M1 and M2 at (29.2680 um, 0.0010 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (58.536um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The die now stands two rows (0.54 um) above and below the core, and the M5 and M6 straps reach
the die edge. The macros stay flush with the core's edges. Both grids then check clean::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Buffers crowded into the bank channel
-------------------------------------

With rows in the 10 um channel between the two bank columns, under a 40% partial blockage, global
placement put 1,286 cells there: the buffers of the outer banks' 128 read and 128 write bits.
Detailed placement could not legalise the last of them::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  u_ring/g_pair\[1\].u_position/place4716
    [ERROR DPL-0036] Detailed placement failed.

A hard blockage over the channel left its endcaps outside any row (``DPL-0004 Placed in rows check
failed (1246)``), since tapcell ignores blockages when it cuts rows. The floorplan now cuts the
rows around the macros first, removes the rows that lie inside the channel, and only then inserts
taps and endcaps. The channel is 8 um wide and carries only the outer column's wires; the buffers
stand west of the inner column, about 25 um from the outer pins.

============================ ================== =================
figure                       S3                 S4
============================ ================== =================
cells in the bank channel    1,286              0
unplaced after legalising    7                  0
core                         104.0 x 168.2 um   103.7 x 168.2 um
utilisation at floorplan     53.0%              53.3%
============================ ================== =================

The core is sized from the synthesized cell and macro area at 53%, at 1:1.6, but never lower than
two ring banks stacked flush with the core's top and bottom (168.0 um). Up to run S11 that floor
set the height (168.21 um, 1:1.62); with the larger netlist of S12 the area sets it (105.3 x
168.75 um, 1:1.60).
