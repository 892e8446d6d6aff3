Slice abstract against flat timing
==================================

Top run T20i with slice run S23, func mode. We time the top alone as sign-off does, with each slice
as its Liberty view (scripts/impl_checks/top_alone_ports.tcl: OpenSTA, the top's final netlist and
SPEF of the corner, the top's func constraints with the built tree and propagated clocks), and
compare each slice port in each of its four contexts with the flat run of both netlists, each slice
copy with its own SPEF (scripts/impl_checks/flat_timing.tcl, its port table). A port's optimism is
the top alone's worst slack through the port less the flat slack. Each port group is judged by its
most optimistic port and context, setup at SS and hold at FF, against a limit of 3 ps.
``make check-abstract IMPL_FINAL=1`` runs the comparison on the port tables of check-flat-timing.

The gate enable
---------------

The flat run's only miss, -1.2 ps at SS at the output merge's clock-gate enable
(``u_merge/u_out_gate``), starts at the top's input ``out_ready``, not at a slice. Through
``u_slice1``'s ``ro_valid`` the same enable has +45.4 ps flat, and the top alone had +26.3 ps with
S23's views, 19 ps on the safe side. The 24.5 ps between the flat -1.2 ps and the top alone's +23.3
ps (sign-off: +22.9 ps) is the reference of the top's port budgets. Read in the flat run, the
constraints take the mean clock arrival of all 20,906 registers, the slices' included, and count
from ``u_slice2/u_ring/g_flags[22].reference_q[6]`` at 571.6 ps. Sign-off sees the slices as views
and takes the top's own 3,510 registers, counting from ``g_port[3].u_port_in/head_data[107]`` at
547.0 ps. This is no fault of the views. A trial copy of flat_timing.tcl that hides the slices'
registers while the constraints are read gives func setup at SS +3.9 ps (inside ``u_slice0``'s ring
gates), with every slice port row unchanged. flat_timing.tcl now does the same, since the top's budgets
count from the top's own registers.

Causes in the views
-------------------

The views were written by write_timing_model from the slice's final database and SPEF. Four things
in the way they were written move the slice ports, each by far more than 3 ps.

* Output load counted twice. The slice's constraints put 10 fF on every output, and a SPEF read
  after set_load keeps that load in the reduced nets. The writer then adds the top's own load on
  top of an arrival that already carried 10 fF. At SS the arcs came out 25 to 30 ps too slow, so
  the outputs were pessimistic for setup and up to 14 ps optimistic for hold at FF.
* Derates left out of the checks. The writer puts the constraints' derates aside while it writes.
  The top derates the view's delay arcs itself (5% on clock to output, which matches the flat run)
  but never its setup and hold checks, so the inputs lost the 5% on their data paths and on the
  slice's tree, and 10% on the SRAMs.
* Ideal slews. The views had no input drivers, so clock and inputs were timed at zero slew and the
  checks were scalars. In T20i the top brings the clock to the slice pins at 34 to 36 ps (SS), and
  some inputs at far worse: ``u_slice2``'s ``al_count[0]`` arrives at 480 ps at the end of a long
  top wire, and the slice's first buffer takes 99 ps behind it in the flat run. The south pair's
  write and allocation inputs were up to 107 ps optimistic at SS.
* One path for both checks. The writer gives each output the latest of its paths. For hold the top
  then used that arc with the early derate, while the earliest path inside the slice is 10 to 16 ps
  shorter at FF (20 to 33 ps at SS).

Checked and not a cause: the clock tree path arcs (they carry no path), a driving cell on ``clk``
(none is set for the views), common path pessimism (both analyses credit the same 17.2 ps at the
trunk's split on these paths), and the corner (each view comes from its own corner's session, and
the three SPEF files of a level hold the same parasitics in ASAP7).

The fix
-------

flow/gsr_slice/abstract.tcl now unloads the outputs before the SPEF is read. It writes the model at
every point of a grid of clock slews (10 to 100 ps) and input slews (10 to 700 ps), once with
derates to take each input's required time and once without for the writer, and merges the grid into
one view. Checks become tables over the clock's and the input's slew, each moved by what the derates
take from its port's required time at that grid point. The clock to output arcs become tables over
clock slew and load. Each output gets a second arc from its earliest path (the same tables less the
spread between its latest and earliest arrival at no load), which OpenSTA takes for min paths while
max paths keep the first. OpenROAD reads both arcs as well. The LEF, the latency files and the
latency report come out byte for byte as before. A view session now takes about 4 minutes a corner
at 3 threads, against 20 s.

Before and after
----------------

Worst optimism of each group in ps (positive: the top alone is more optimistic than flat), with
S23's views and with the new views from the same database:

============== ============ ============ ============ ============
group          SS setup     SS setup     FF hold      FF hold
               before       after        before       after
============== ============ ============ ============ ============
``wb_``        +106.7       +2.2         +15.9        +0.4
``al_``        +99.7        +1.9         +16.0        +1.3
``rl_``        +69.4        +2.1         +15.8        +0.7
``ro_`` out    -18.6        +0.4         +25.9        +1.0
``ro_ready``   +41.4        +1.9         +14.0        -0.1
``st_``        -24.9        0.0          +19.4        +0.9
``rst_n``      +58.5        +2.3         +10.3        +0.8
============== ============ ============ ============ ============

The other two checks agree as well after the fix: SS hold +2.3 ps at most (before +56.0, outputs),
FF setup +1.5 ps at most (before +59.3, ``wb_``). Per context the worst slice port slacks of the top
alone are now within 2.3 ps of flat, for example ``u_slice2``'s ``al_count`` at +203.9 against
+202.4 ps (S23's view: +302.1) and ``u_slice1``'s ``ro_valid`` at +45.4 against +45.4 ps. The whole
top's worst setup (+7.5 ps at SS) and hold (+1.3 ps at FF in this session) do not move, since both
lie on top-only paths. ``make check-abstract`` fails on S23's views with all 14 items and passes on
the new ones::

    FAIL abstract/func/slow/wb_inputs: setup at most 106.7 ps more optimistic than flat (wb_data in u_slice2, limit 3.0 ps)
    PASS abstract/func/slow/wb_inputs: setup at most 2.2 ps more optimistic than flat (wb_valid in u_slice3, limit 3.0 ps)

Share of each cause
-------------------

We wrote three intermediate views from S23 and took the fixes in order: the load, then the derates
(still at ideal slews, scalar), then the slew grid, then the early arcs.

============== ====== ====== ======= ====== ====== ====== ====== ======= ====== ======
group          SS setup                            FF hold
-------------- ----------------------------------- -----------------------------------
\              S23    load   derates slews  early  S23    load   derates slews  early
============== ====== ====== ======= ====== ====== ====== ====== ======= ====== ======
``wb_``        +106.7 +106.7 +88.6   +2.2   +2.2   +15.9  +15.9  +2.7    +0.4   +0.4
``al_``        +99.7  +99.7  +77.6   +1.9   +1.9   +16.0  +16.0  +2.3    +1.3   +1.3
``rl_``        +69.4  +69.4  +48.4   +2.1   +2.1   +15.8  +15.8  +2.3    +0.7   +0.7
``ro_`` out    -18.6  +11.3  +11.3   +0.4   +0.4   +25.9  +11.9  +11.9   +16.7  +1.0
``ro_ready``   +41.4  +41.4  +7.3    +1.9   +1.9   +14.0  +14.0  +1.5    -0.1   -0.1
``st_``        -24.9  +11.0  +11.0   0.0    0.0    +19.4  +6.5   +6.5    +11.1  +0.9
``rst_n``      +58.5  +58.5  +37.5   +2.3   +2.3   +10.3  +10.3  -2.2    +0.8   +0.8
============== ====== ====== ======= ====== ====== ====== ====== ======= ====== ======

On the outputs at SS the doubled load hid an 11 ps optimism of the ideal clock slew. At FF the ideal
clock slew had hidden part of the outputs' path spread, which shows once the slews are right and
goes with the early arcs.

What is left and what was not examined
--------------------------------------

The inputs stay 1.4 to 2.3 ps optimistic at SS setup. On ``u_slice0``'s ``al_context[1]``, 1.2 ps
came from the linear interpolation of a coarser first grid, and the finer grid took 1.0 ps off. The
rest is the slice's clock pin. The top alone loads the north trunk buffer with the view's lumped
6.45 fF, the flat run with the two SPEF networks joined (19.0 against 17.8 fF), so the trunk comes
out 0.8 ps later in the top alone, and the slice's tree some 0.9 ps later at the slower slew. We did
not look into which of the two is nearer the layout.

Not examined: the typical corner and shift mode (no flat run), the scan ports, and the sign-off
command on the new views. The views were written only into build/study/abstract, and build/gsr_slice
keeps S23's. We compared slacks only. The arrival and required times at the pins were not joined,
since the flat run we used was made before flat_timing.tcl read them from the leaf pins beside the
slices' hierarchical pins, and its split table is empty. The min arcs take the max arc's load tables
less one spread at no load, so the driver's slope at the earliest path's slew is not modelled.
