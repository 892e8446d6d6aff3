Sotkamo-GSR release notes (draft)
=================================

This release delivers ``gsr_top``, the geometry-shader output ring and
vertex-reuse cache, in ASAP7 at 1.125 GHz (889 ps), with its four placed
instances of the hardened ring slice ``gsr_slice``. It contains the layout
and the views that chip integration needs, as listed in *Sotkamo-GSR
integration notes* (section Hand-off views). Each figure that comes from the
release run is left as a marked entry in the list at the end, to be filled
from that run's reports.

How the release is made
-----------------------

Every level is rebuilt from a clean checkout of the release commit, and the
sign-off command and the project's own checks are run on the result:

.. code-block:: text

   make signoff
   make handoff HANDOFF_SLICE_RUN=<slice run> HANDOFF_TOP_RUN=<top run>
   make handoff-faults

``make signoff`` builds both levels to GDS, writes the slice's views one
corner a session, runs ``signoff run`` on the slice and then on the top with
the slice as a hardened block, and then the project's own checks.
``make handoff`` gathers the views into ``build/handoff`` with
``manifest.tsv``, which gives each file's size, SHA-256, source, run and the
commit with its clean or dirty state. It fails when a sign-off run read other
files than those handed off, so the folder always belongs to the runs that
the manifest names. ``make handoff-faults`` shows that each of its refusals
still fires. Nothing built is committed.

Contents
--------

=================== ===================================================
level               files
=================== ===================================================
``gsr_slice``       GDS, LEF abstract, Liberty at the slow, fast and
                    typical corners, final netlist, SPEF at each
                    corner, the functional and shift SDC
``gsr_top``         GDS with the four slices merged, final netlist,
                    SPEF at each corner, the functional and shift SDC
=================== ===================================================

A hardened block in a release comes with its LEF, GDS and Liberty, each
Liberty written in a session with one corner loaded and from constraints
without input drivers. The slice's views are written that way. The top's own
LEF abstract and Liberty views are not part of this release.

Status
------

The sign-off verdict of each level, and every item that stays open with its
figure and reason, are entries of the list at the end. A level is signed off
only with ``SIGNOFF PASS``. A level whose open items stand on the pending
list gives ``SIGNOFF OPEN``, and it is released from its best routed
database with that state written here and in the README.

Known limitations
-----------------

These hold for any run of the present design:

* The SRAM macros have typical-only Liberty views, derated by 10% early and
  late at every corner, so every timing figure through them is an estimate.
  Their power, and the IR drop that follows from it, are estimates as well.
* The SRAMs have no layout in the kit and stay empty cells in both GDS files,
  which DRC and LVS take as black boxes.
* ASAP7 has one extraction rule set, so the three SPEF files of a level hold
  the same parasitics.
* The SDC files read the sign-off installation's ``sdc.tcl`` for the
  registers' mean clock arrival, from which every port budget counts.
* The sign-off command times the top with the slice's Liberty and does not
  compare that Liberty with the slice's layout. The project's flat timing of
  both netlists covers it, and its result is an entry below.
* Power comes from a zero-delay simulation, so glitch power is left out.

Figures to fill from the release run
------------------------------------

Each entry is read from the named report of the release run. None is filled
in yet.

#. Release commit and its clean or dirty state: *to fill* (``manifest.tsv``,
   line ``# commit``).
#. Slice run and top run names: *to fill* (``manifest.tsv``, lines ``# run``).
#. Sign-off verdict of ``gsr_slice``: *to fill* (last line of
   ``signoff run signoff/gsr_slice.toml``).
#. Sign-off verdict of ``gsr_top``, with each open item: *to fill*
   (``signoff run signoff/gsr_top.toml``, ``signoff/pending``).
#. Setup slack at SS and hold slack at FF, slice: *to fill* (sign-off
   figures ``setup_slack_ns``, ``hold_slack_ns``).
#. Setup slack at SS and hold slack at FF, top: *to fill* (same figures).
#. Port skew at SS, top, against 44.45 ps: *to fill* (sign-off ``clocks``).
#. Flat timing across both levels, worst setup and hold in each mode: *to
   fill* (``make check-flat-timing IMPL_FINAL=1``).
#. Static IR drop on VDD and VSS, slice and top, against 1.5% each: *to fill*
   (sign-off ``ir``).
#. Power on the workload at TT, slice and whole block: *to fill* (sign-off
   figure ``power_mw``).
#. Idle standard-cell power as a share of the workload's, against 15%: *to
   fill* (``make check-idle-power IMPL_FINAL=1``).
#. Slice clock insertion at SS, FF and TT, registers' mean: *to fill*
   (``gsr_slice_latency_CORNER.txt`` beside the views).
#. Die area of the slice and the top: *to fill* (sign-off figure
   ``die_area_um2``).
#. Cells at synthesis, slice and top: *to fill* (sign-off figure
   ``synth_cells``).
#. Routing, DRC and LVS at each level: *to fill* (sign-off ``routing``,
   ``drc``, ``lvs``).
#. Mutants caught and coverage at the top: *to fill* (sign-off ``mutants``,
   ``coverage``).
#. Throughput on the workload, vertices and triangles per 1,000 cycles: *to
   fill* (sign-off figures ``bench_vtx_per_kcycle``,
   ``bench_tri_per_kcycle``).
#. The project's own checks, each with its result: *to fill*
   (``make own-checks IMPL_FINAL=1``).
#. Size and SHA-256 of each handed-off file: *to fill* (``manifest.tsv``).
