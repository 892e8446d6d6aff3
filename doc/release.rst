Sotkamo-GSR release notes
=========================

Sotkamo-GSR is delivered as ``gsr_top``, the geometry-shader output ring and
vertex-reuse cache, in ASAP7 at 1.125 GHz (889 ps), with its four placed
instances of the hardened ring slice ``gsr_slice``. A release contains the
layout and the views that chip integration needs, as listed in *Sotkamo-GSR
integration notes* (section Hand-off views). Release 1.3 is the current one.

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
``gsr_top``         GDS with the four slices merged, LEF abstract and
                    Liberty at the slow, fast and typical corners (from
                    1.1), final netlist, SPEF at each corner, the
                    functional and shift SDC
=================== ===================================================

A hardened block in a release comes with its LEF, GDS and Liberty, each
Liberty written in a session with one corner loaded and from constraints
without input drivers. Both levels' views are written that way, by
``flow/common/abstract.tcl``.

Status
------

A level is signed off only with ``SIGNOFF PASS``. Each release below names its
sign-off runs, their verdicts and the items that stay open, with figure and
reason.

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

Release 1.3
-----------

Release 1.3 keeps release 1.2's RTL, constraints, flow and layouts. Its release commit's build was
made by one call of ``make signoff THREADS=8`` on a clean checkout of commit 48c01d2, slice run S27
and top run T26, on 2026-12-26; the later commits change documents, records of runs and one
comment in ``rtl/gsr_port_in.sv``, and add the hand-off compare (``scripts/handoff/compare.py``,
two targets in ``scripts/handoff.mk`` and a planted-fault case); no RTL logic, no other input of the
flow and none of the benches or sign-off configurations changed.

What changed from 1.2:

#. *Sotkamo-GSR interface*, Write ports, and *Sotkamo-GSR specification*, Latency: the ports give
   the next producer the oldest producer's priority from the third cycle after its predecessor is
   fully released, and until then its beats compete as a younger producer's, so an emission whose
   attribute beat comes in the first or the second cycle after that takes up to 10 or 9 cycles to
   the output instead of 8 (12 required). The design did the same in 1.1 and 1.2.
#. The top testbench's ``reuse`` sweep waits 8 x ``PRODUCERS`` + 6 + 20 *i* cycles per filler and
   runs up to 15,000 x ``PRODUCERS`` cycles: the same stimulus and result at 8 contexts (71,172
   cycles), and it now passes at 16 and 32 contexts (*Sotkamo-GSR test plan*, section Larger
   sizes).
#. ``make handoff-compare`` compares two hand-offs file by file; ``make handoff-compare-faults``
   shows that it reports each of four planted differences.

Sign-off of the clean-checkout build (runs/excerpts/release_run_1_3_make_signoff.txt and
release_run_1_3_signoff_release.txt):

#. ``gsr_slice`` (S27): ``SIGNOFF PASS`` in ``make signoff`` (28 passed) and in ``signoff run
   --release`` (28 passed). Setup +7.8 ps at SS, hold +5.6 ps at FF, power 44.22 mW.
#. ``gsr_top`` (T26): ``SIGNOFF PASS`` in ``make signoff`` (29 passed) and in ``signoff run
   --release`` (30 passed, the planted unread-input fault caught). Setup +7.9 ps at SS, hold
   +6.7 ps at FF, power 188.95 mW, 14,942 cells at synthesis without the slices.
#. In the clean checkout the ``lock`` item reads N/A, since the locked limits are not beside it;
   ``signoff run --only lock`` on a clone of 48c01d2 beside them passes at both levels.
#. Mutants: slice 29 of 30 and 19 of 20, top 28 of 30 and 17 of 20.
#. Own checks, in the same ``make signoff``: every PASS and FAIL line equals those of S26 and T25b
   apart from run times (flat timing 16 of 16, budget share 200 of 200, slice views 14 of 14, top
   views 17 of 17, scan shift, four-state, SLVT 0%, shape and channels, idle power 7.70%), each
   failing on its planted fault.
#. ``make handoff HANDOFF_SLICE_RUN=S27 HANDOFF_TOP_RUN=T26``: 22 files, commit 48c01d2 clean, both
   runs ``SIGNOFF PASS``; ``make handoff-faults`` refuses its five planted faults. The 22 files equal
   those of S26 and T25b, GDS and SPEF dates and the order of ``scan_en``'s three timing groups in
   the top's Liberty views apart (runs/excerpts/release_run_1_3_handoff.txt).

Open in 1.3:

* The tightest budget share has 1.5 ps to spare (``u_slice1``'s ``st_store``, 258.5 ps of 260).

Release 1.2
-----------

Release 1.2 mends two defects of release 1.1 that the report *Two RTL defects in release 1.1:
one-emission waves idle the output, and a register read racing a core reset returns the reset
value* gives, narrows the top's unread-input waiver, and corrects the documents. Its runs were made
on 2026-12-26 from the committed files on a new machine, slice run S26 and top run T25b. The
one-call ``make signoff`` of its release commit from a clean checkout has not been run, so the
figures below come from those runs in the development build.

What changed from 1.1:

#. Eight release requests go ahead of the output (``RELEASE_AHEAD``), and the merge queues eight.
   Stored producers of one emission, or of none, follow each other with no idle output cycle; with
   four ahead they idled two cycles in every six. The slice's request queue keeps four places at
   the package's 8 contexts (``RELEASE_QUEUE``), so the slice's netlist and layout are unchanged,
   and takes all eight above that size (row D1 of *Sotkamo-GSR design review*).
#. The register block's read data loads only when the core takes a read. A read that races a core
   reset ends with ERROR, or OKAY with the value read (row D2).
#. The top's sign-off configuration waives as unread only ``ahb_hwdata[31:2]``,
   ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``; a planted fault run at a release leaves
   ``ahb_hwdata[1:0]`` unread and must fail the structure check.
#. The specification, interface and integration notes state the latency stages as built, the
   register port's wait states and reset lengths, and the points of counting.
#. The top is laid out anew (T25) and closed by two ECO rounds. The routed-database stage retries
   the router when a pin beside a new spare cell loses its access point (DRT-1231).

Sign-off:

#. ``gsr_slice`` (S26): ``SIGNOFF PASS`` in a whole ``signoff run`` (29 checks) and in
   ``signoff run --release``. Its figures equal S25's: setup +7.8 ps at SS, hold +5.6 ps at FF, IR
   drop 0.95% on VDD and 0.80% on VSS, power 44.22 mW.
#. ``gsr_top`` (T25b): ``SIGNOFF PASS`` in a whole ``signoff run --record`` (29 checks) and in
   ``signoff run --release`` (31 checks, the planted unread-input fault among them).
   Setup +7.9 ps at SS, hold +6.7 ps at FF, port skew 35.8 ps against 44.45 ps, IR drop 0.79% on
   VDD and 0.55% on VSS, power 188.95 mW, 14,942 cells at synthesis without the slices.
#. Flat timing of both levels: 16 of 16 items; func setup +7.9 ps at SS, hold +5.6 ps at FF.
#. The top's share of the slice budgets: 200 of 200 (tightest ``u_slice1``'s ``st_store``, 258.5 ps
   of 260).
#. Mutants at the top 28 of 30 and 17 of 20; coverage 99.3% of lines and 99.0% of branches;
   throughput 1,000 vertices and 968 triangles per 1,000 cycles; oldest producer 8 cycles.
#. Own checks: scan shift, four-state, SLVT (0%), shape and channels, idle power (7.70%), slice
   views (14 of 14 within 2.1 ps) and top views (17 of 17 within 2.0 ps) pass, each failing on its
   planted fault (runs/excerpts/own_checks_S26_T25b.txt).
#. ``make handoff HANDOFF_SLICE_RUN=S26 HANDOFF_TOP_RUN=T25b`` gathers 22 files with both runs'
   ``SIGNOFF PASS`` in the manifest; ``make handoff-faults`` refuses each of its five planted faults.

Open in 1.2:

* The one-call ``make signoff`` from a clean checkout of the release commit has not been run.
* The tightest budget share has 1.5 ps to spare.
* The top testbench's ``reuse`` run fails at 16 and 32 contexts because of its own sweep timing
  (*Sotkamo-GSR test plan*, section Larger sizes).

Release 1.1
-----------

Release 1.1 answers the integration review of 1.0. Its runs were made on 2026-12-25 from the
committed files on a new machine, slice run S25 and top run T24g. The one-call ``make signoff`` of
its release commit from a clean checkout has not been run yet, so the figures below come from those
runs in the development build.

What changed from 1.0:

#. The top's share of the slice's release-stream budget. The output merge's clock-gate enable takes
   the merge's registered ``ro_ready`` in place of ``ro_valid`` (an RTL change after the freeze,
   reviewed as rows C1 to C9 of *Sotkamo-GSR design review*), the merge is held between the two
   pairs' release pins, and the top's flow constrains every slice pin at its budget. A new own
   check, ``make check-budget-share``, reads flat timing and the slice's constraints. The north
   pair's release stream went from up to 648 ps to 558 to 587 ps of its 600 ps, and with the third
   ECO round every one of the 200 shares is within its budget, setup at SS and hold at FF.
#. The top's own LEF abstract and Liberty views at SS, FF and TT, written one corner a session
   from constraints without input drivers by ``flow/common/abstract.tcl``, listed by
   ``make handoff``, and compared with the top alone by ``make check-abstract-top``.
#. Spare cells at both levels (slice 171 in 9 clusters, top 152 in 8), placed by the routed-database
   stage near the units most likely to change, inputs tied and outputs open, outside the scan
   chains (*Sotkamo-GSR integration notes*, section Spare cells).
#. The design review gives each row its run and result; the release notes cover 1.0 and 1.1.

Sign-off:

#. ``gsr_slice`` (S25): ``SIGNOFF PASS`` in a whole ``signoff run --record`` (28 checks, record
   written). Setup +7.8 ps at SS, hold +5.6 ps at FF, IR drop 0.95% on VDD and 0.80% on VSS, power
   44.22 mW, cell area 3,715.2 um2 with the spares.
#. ``gsr_top`` (T24g): ``SIGNOFF PASS`` in a whole ``signoff run --record`` (29 checks). Setup
   +9.7 ps at SS, hold +6.7 ps at FF, port skew 36.5 ps against 44.45 ps, IR drop 0.79% on VDD
   and 0.55% on VSS, power 188.68 mW, 14,593 cells at synthesis without the slices. Three ECO
   rounds (the list in ``runs/eco/gsr_top_T24g_eco_route.tcl``, which runs at commit 8af3550).
#. Flat timing of both levels: 16 of 16 items; func setup +9.7 ps at SS, hold +5.6 ps at FF.
#. Mutants at the top 28 of 30 and 17 of 20; coverage 99.3% of lines and 99.0% of branches;
   throughput 1,000 vertices and 968 triangles per 1,000 cycles; oldest producer 8 cycles.
#. ``signoff run --release``: the slice passes (29 checks) and the top passes (30 checks).
#. The top's views against the top alone (``make check-abstract-top``): 17 of 17 port groups
   within 3 ps; the slice's views against flat timing: 14 of 14 within 2.6 ps.
#. ``make handoff HANDOFF_SLICE_RUN=S25 HANDOFF_TOP_RUN=T24g`` gathers 22 files, the top's LEF and
   Liberty among them, with both runs' ``SIGNOFF PASS`` in the manifest; ``make handoff-faults``
   refuses each of its five planted faults.
#. Own checks: scan shift, four-state, SLVT (0%), shape and channels, idle power (7.26%) and the
   budget share (200 of 200) pass (runs/excerpts/own_checks_S25_T24g.txt).

Open in 1.1:

* The one-call ``make signoff`` from a clean checkout of the release commit has not been run.
* The tightest budget shares have little room: ``u_slice0``'s ``st_drop`` at 259.6 ps of 260 for
  setup, ``u_slice1``'s ``st_drop`` 14.7 ps above its hold minimum (*Slice port budgets*, section
  The top's share).

Release 1.0
-----------

Release 1.0 is commit cca5b0e and the commits after it that add only records and documents. Its
sign-off runs, made on 2026-12-25 from the build that the committed files give, are slice run S24e
and top run T23g:

#. ``gsr_slice``: ``SIGNOFF PASS`` in a whole ``signoff run --record`` (29 checks) and in
   ``signoff run --release``. Setup +8.0 ps at SS, hold +5.5 ps at FF, port skew 23.1 ps, IR drop
   0.95% on VDD and 0.80% on VSS, power 44.22 mW, die 17,031 um2, 23,113 cells at synthesis.
#. ``gsr_top``: ``SIGNOFF PASS`` in a whole ``signoff run --record`` (29 checks) and in
   ``signoff run --release`` (30 checks). Setup +7.4 ps at SS, hold +0.9 ps at FF, port skew
   40.3 ps against 44.45 ps, IR drop 0.79% on VDD and 0.56% on VSS, power 188.36 mW, die
   88,125 um2, 14,598 cells at synthesis without the slices. The routed database carries three
   ECO rounds (``flow/gsr_top/eco_route.tcl`` at commit cca5b0e).
#. Flat timing of both levels (``make check-flat-timing IMPL_FINAL=1``): func setup +7.4 ps at SS,
   hold +10.4 ps at SS and +0.9 ps at FF, shift met at both corners, every slice port positive in
   all four contexts. The slice views are at most 2.7 ps more optimistic than flat in every port
   group (``make check-abstract IMPL_FINAL=1``).
#. Routing, DRC and LVS pass at both levels, the top with the four slices merged.
#. Mutants at the top 28 of 30 and 17 of 20 on the default draw, coverage 99.3% of lines and 99.0%
   of branches; throughput 1,000 vertices and 968 triangles per 1,000 cycles.
#. ``make handoff HANDOFF_SLICE_RUN=S24e HANDOFF_TOP_RUN=T23g`` gathers 18 files with both runs'
   sign-off verdicts in the manifest.

The one-call ``make signoff`` from a clean checkout and the project's own checks on its result are
in the README, section Release run, with what was and was not met there.
