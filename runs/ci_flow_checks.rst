CI flow checks
==============

``make ci-flow`` builds the slice through global placement and then runs these checks on
``build/gsr_slice/5_global.odb``:

- ``flow/common/ci_checks.tcl`` in each mode, reading the mode's constraints as sign-off reads them
  (``scan_en`` and ``test_mode`` by case analysis): ``check_setup`` must be clean, no constraint may
  name an object that does not exist (OpenSTA's ``not found`` and ``no valid objects`` warnings in
  its log), every macro is placed, fixed, inside the core and apart from the others, and every
  supply pin is on its net with both nets one connected grid.
- ``scripts/check_floorplan.tcl`` (``make check-floorplan``), which holds the design and the flow's
  layer setting to the floorplan and scan targets and to the specification's routing limits.
- ``make check-constraints-fault``, the constraint check on ``tests/cases/func_mistyped.sdc`` (the
  functional constraints with one port name mistyped), which passes only when the check fails and
  names the port (``[WARNING STA-0366] port 'st_evicted' not found.``).
- ``make check-floorplan-faults``, which plants three faults in a copy of the database
  (``tests/cases/floorplan_faults.tcl``: a ring bank turned MY, ``wb_valid`` moved to the south
  half, one scan flop's SI cut) and passes only when the check reports each of them.

Run time
--------

From an empty ``build/gsr_slice`` on 8 threads the whole target took 2 min 40 s (run S12's
netlist): synthesis 34 s, floorplan 4 s, power grid 18 s, scan swap 4 s, global placement with
stitching and repair 77 s, the checks 23 s.

What the checks caught
----------------------

The supply check failed on its first run, and rightly: the cells that the resizer adds during
timing-driven placement and ``repair_design`` had no supply nets::

    FAIL supply u_tag/place4194/VDD unconnected
    [ERROR PSM-0069] Check connectivity failed on VDD.
    GSR: 6814 failed in func mode

3,406 cells were affected. Both placement stages now run ``global_connect`` after their repairs.
The grid is checked without cells (``check_power_grid -floorplanning``) at this stage, because
cells are not yet on rows after global placement.

The floorplan check failed on its first run too: ``pins/sides: 484 misplaced``. ``place_pin``
takes the pin's centre, so every pin stood half outside the die. The pins now start at the die
edge.

The fault copy gives, as it should::

    FAIL macros/orientation: pins face the spine (R0) except: {u_ring/g_pair\[1\].u_position/u_macro MY}
    FAIL pins/sides: 1 misplaced: wb_valid
    FAIL scan/chain: 3324 of 4587 scan flops on the chain, ends on scan_out: 0

What is not checked here
------------------------

In shift mode the clock gates' SE is held at 1 by case analysis, and OpenSTA then passes no clock
edge through an ASAP7 ICG. The gated registers read as unclocked (8,730 unconstrained endpoints in
the first run), so in shift mode the check covers port delays, clocks and loops only. Sign-off's
timing times the gated registers in that mode.

After global placement cells are not on rows, so the keep-out check judges the rows there
(``keepouts/rows``) and prints ``SKIP keepouts/cells``; on ``6_placed.odb`` it judges the cells
too.

Stitching and repair
--------------------

The first stitch deleted the tie cell that held ``scan_out`` low. ``repair_design`` in the same
session then crashed::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     5# rsz::RepairDesign::repairDriver(...)

The resizer keeps the drivers that it found during timing-driven placement, the tie among them.
The stitch now leaves the tie unloaded and the detailed placement stage deletes it before it reads
the constraints.
