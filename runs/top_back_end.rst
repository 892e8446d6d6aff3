Top placement, clock tree and global route
==========================================

Level ``gsr_top`` on the views of slice run S18 (routed, one session a corner, written without
input drivers), RTL of commit bcaf2c2, stages through ``8_grt``.

Run T12: placement
------------------

With the launch allocator, reset and late-select changes of run T11 and LVT cells open to repair,
the placed top reaches -1.8 ps at the slow corner with ideal clocks (4 setup endpoints, 3 ps in
all), within the target of about 5% of 889 ps. The worst endpoints are crossbar data registers of
the south-west slice and two port head gates (``runs/excerpts/T12_top_placed_timing.txt``).

Run T13: the clock tree
-----------------------

The tree builder took the four slices' clock pins as macro sinks with the insertion delay of their
views, and the 53 clock gates as macro sinks too. To bring the top's registers level with the
slices' registers it put chains of up to 24 LVT buffers ahead of the register tree::

    clk (in)                                   43.4
    delaybuf_90_clk .. delaybuf_111_clk        609.7    22 buffers of about 25 ps
    clkbuf_regs_0_clk .. clkbuf_leaf_5_clk_regs 791.2

The slices' clock pins came out at 246 to 321 ps, which with their own 385 ps puts their registers
near 630 to 700 ps, while the top's registers spread from 246 to 868 ps (median 788). Setup missed
by 557 ps (94 endpoints, most of them clock gates whose enables come from registers 700 ps later
than the gate), and hold repair reached its buffer limit after 3,807 buffers with -144 ps left.

The tree needs the structure that the specification gives: a trunk along the spine to the slices'
clock pins, and the top's registers and gates on taps delayed by the slices' insertion, built with
``clock_tree_synthesis -clk_nets`` on the taps. That is not done.

Global route stopped in pin access on the slices' pins::

    [ERROR DRT-0073] No access point for u_slice3/al_context[0] (gsr_slice).

A test with one slice instance in an empty die and the router's pin access alone reproduces it.
Each form of the slice's abstract leaves one pin without an access point: the abstract with the
occupied layers bloated (``al_context[0]``), bloated by one pitch (``scan_en``), by two pitches
and unbloated (``rst_n``). Allowing vias inside pins on M4 and M5 in the pin access changed
nothing. In the unbloated abstract, ``rst_n``'s M4 pin stub (0 to 0.24 um from
the edge) is crossed by an M4 shape of the slice's own wiring at 0.133 to 0.204 um, with M5
above it, so neither a via nor a wire along the track can reach the stub. The slice's router
joins a pin anywhere on its stub; the next slice run needs routing blockages that keep the outer
part of every pin stub clear, or longer stubs with the join held inside.

The top has therefore no routed database and no GDS in this pass. Its whole sign-off run on the
synthesised netlist passes lock, size, design, bench, coverage, mutants and goals; every layout
check fails for want of a final database (``runs/excerpts/T13_top_signoff.txt``), and each stands
in ``signoff/pending``.

Run T14: slices on the track grid and the clock trunk
-----------------------------------------------------

T14 runs on the views of S21 with two changes. The slices' origins stand on the 48 nm grid of the
M4 and M5 tracks, so the slices' M4 pins lie on the top's M4 tracks. A one-instance test of the
router's pin access gave DRT-0073 with the slice at y = 5.130 um and found an access point for
every pin at 5.136 um; in T14 the pin access reports no pin without one.

The clock tree is built with the slices' clock pins taken off, and then a trunk is added: a
buffer at the clock port, one at the middle of the die, and one between each pair of slices at the
height of their clock pins. The top's tree hangs on the trunk's middle behind delay buffers, added
one at a time until the top's registers' mean arrival reaches the slices' registers' mean (pin
arrival plus the slice's mean insertion, written with its slow view)::

    GSR: slice clock pins at 247/247/222/222 ps, slices' registers at 582 ps, top's registers at 526 ps
    GSR: 2 delay buffers ahead of the top's tree; top's registers at 589 ps, slices' at 582 ps

After the tree, setup missed by 69.6 ps on 20 endpoints and hold was met with 2,172 buffers. The
worst endpoints are clock-gate enables in the write ports and the crossbar: the gates are clocked
about 175 ps before the registers' mean, which the input budgets count from. The top's own tree
spreads its registers from 314 to 687 ps. Global route left 40 overflows at the north edge, beside
the write ports' pins, at a layer adjustment of 0.25 while the die used 18% of its tracks, so the
top's adjustment is now 0.15 (run T15, on the views of S22, in progress).

Runs T14 and T15 read a flow SDC that also bounded the paths from ``scan_en`` and ``test_mode``
into the fabric clock's registers at eleven core periods, as their paths in the core clock already
were; under the crossing bound they missed by 517 ps from an input delay that counts the core
tree's latency. Sign-off's limits allow no max delay above one period, and CI's early sign-off
failed on it, so the bound was taken out again. The flow's repair on those paths in later runs is
open.

Run T15: the top on the views of S22
------------------------------------

T15 rebuilds the top from its floorplan on the views of slice run S22 (mean insertion 339 ps), with
the layer adjustment at 0.15. The trunk put one delay buffer ahead of the top's tree (top's
registers 565 ps, slices' registers 574 ps, estimated at SS).

========================= ============ ============ ============
stage                     setup (SS)   hold         note
========================= ============ ============ ============
placement                 -2.15 ps     +1.4 ps      3 endpoints
clock tree                -29.6 ps     -68.3 ps     41 hold endpoints left
global route              -10.2 ps     +2.0 ps      7 setup endpoints, no overflow
========================= ============ ============ ============

The global route's worst endpoints are again the write ports' head-gate enables and
``request_oldest`` registers. Global route had no overflow at 0.15.

The detailed route, run again from the global route in the next session with 20 rounds (the same
markers round by round, so the router repeats exactly at eight threads), went 11,954, 4,083, 3,783,
1,396, 887, 755, and held at 108 for rounds 15 to 17 before 18 and 15 in the last two. All 15 lie
in the spine within 12 um of the north edge (x 105 to 141 um), among the write ports' pins: 4
shorts, 5 spacing and 6 end-of-line markers, on nets of the write ports and the crossbar and on the
M3 and M4 landings of the supply vias from M2 to M5. The layout picture
(``runs/pictures/top_routed_T15.png``) shows why: the write ports' and the crossbar's cells crowd the
northern quarter of the spine beside the 757 north-edge pins, while the middle of the spine is
nearly empty. A second router session on the routed database cannot finish the job: it read the 15
markers as 369 (140 M1 and 214 M2 spacing markers that the first session never had) and kept 369
for two more rounds (the same happened on the slice, run S23). The stage now gets 40 rounds in one
session (run T16).

T15 was taken to a final database and GDS anyway, and through a whole sign-off run, so that every
other miss is known (``runs/excerpts/T15_top_signoff.txt``; build/signoff_t15):

- The final netlist had two drivers on ``ln_producer[4]``. ``buffer_ports`` had left the driver side
  of that output, which also feeds the launch logic, on a net named ``ln_producer[4]`` but not
  connected to the port; ``write_verilog`` writes such a net as the port itself. Structure
  (a loop, fighting drivers), equiv, rtl, gatesim (every test fails in cycle 47 to 58 on
  ``ln_producer``), power and IR drop (the workload fails) all came from this one net. The final
  stage now renames a net that bears a port's name but is not the port's net (one net in T15).
- Setup at SS -50.6 ps on 28 endpoints: the output merge's clock-gate enables (``u_out_gate``,
  ``u_skid_gate``) from the slices' ``ro_valid``. A slice's ``ro_valid`` leaves 639 ps after its
  clock pin (868 ps from the clock port), and the gate is clocked at 312 ps, 190 ps before the
  registers' mean (504 ps), so the enable logic (316 ps: select, ``take``, the load term) has 265 ps.
  The budgets give ``ro_`` outputs 300 ps on the top's side for a 70 ps select into a register; a
  clock gate in that path was not counted. Upsizing does not help (the next OR3 and buffer sizes
  made it 5 to 26 ps worse on sign-off's own parasitics). This needs a change in the merge (an
  enable that does not wait for ``take``) or a later clock for those gates, and is open.
- Hold at FF -5.2 ps on 12 scan-input paths in the launch queue; in shift mode 232 misses of up to
  398 ps from ``u_reg_fabric`` (hclk) to ``u_reg_core`` (clk), two from ``rst_n`` and one at
  ``scan_out``. The shift constraints now drop the hold check from hclk to clk (no chain step goes
  that way, and with ``scan_en`` high no flop captures its D input) and from ``rst_n`` (as in
  func), and time ``scan_out`` against the fabric clock, whose flop ends the chain.
- Clocks: port skew 87 ps at SS against 44.45 (8 of 1,626 port registers, the merge's
  ``ro_ready`` registers at 591 ps against a mean of 504 ps).
- Slew: 86 pins over 320 ps at SS in the crossbar (worst 405 ps), which the flow's repair, on
  estimated wires, did not see.
- Crossings: 1,822 unlisted; the top's configuration now lists the handshake and reset
  synchronisers and the held data that they qualify. Structure: 33 unread register-port inputs,
  now listed with the interface's reason.
- Routing, DRC and LVS: the router's 15 markers (3 shorts in LVS, 2 M4 spacing markers in DRC).
- Passed: lock, size, design, bench, coverage (99.3% lines, 99.0% branches), mutants
  (93.3%, control 90.0%) and goals; placement, macros, grid, corners, parasitics, sdc,
  constrained, exceptions and levels failed only on their ``signoff/pending`` rows, which no
  longer fail and were removed (antenna likewise: the kit has no antenna rules).

Run T16: forty router rounds
----------------------------

T16 is T15's global route routed again in one session with up to 40 rounds. The markers repeated
T15's round by round, then went on: 15 after round 21, 2 for rounds 22 to 26, 1 for rounds 27 to
31 and none after round 32, where the router stopped. ``signoff run --only routing,drc,lvs`` on its
final database and GDS (build/signoff_t16) passes all three; the rows left in ``signoff/pending``
were the only failures. T16's netlist has the merge of T15, which commit a636d70 changed, so it
is not taken further.

Run T17: a lower placement density
----------------------------------

T17 takes the RTL of commit a636d70 (the merge's gate enables without ``take``) from synthesis, with
the placement density at 0.40 against the crowding beside the north-edge pins, a hold margin of
20 ps and a slew margin of 25% at global route. The spread placement cost the clock tree: the
top's registers were reached from 300 to 631 ps, and the gate enables in the write ports and the
crossbar missed by 86 ps after the tree (T15: 30 ps). The flow's own SDC also held ``scan_en`` into
the fabric clock's registers to the crossing bound of one core period, which its repair chased
at -347 ps. The global route stage then spent 55 minutes in its incremental route after the
repair without output and was stopped. The density is 0.60 again, and the flow-only branch of the
top's functional SDC leaves the setup of ``scan_en`` and ``test_mode`` into the fabric clock to
shift mode (commit 398dfd7).

Run T18: the merge change at density 0.60
-----------------------------------------

T18 restarts T17 from global placement with those two changes (8 threads). After the tree: setup
-50.1 ps at SS on 26 endpoints (``u_launch/push_count``, the crossbar's and write ports' gate
enables, ``request_oldest``), hold met. The output gate's enable is no longer among the misses; the
skid gate's still is (-25.6 ps), now from ``out_ready``, an input port whose budget leaves 356 ps of
the cycle and whose gate is clocked ahead of the registers.

The global route stage's repair then took setup from -65.7 ps to about -27 ps on the clock group
and inserted 125 hold buffers at a margin of 20 ps and 92 slew buffers at a margin of 25%, and its
incremental route after legalisation again ran without output (10 minutes, as in T17). With the
whole netlist routed again instead, the second route stopped with GRT-0116 (congestion; it asked
for a layer adjustment of 7%), which the first route of the same stage, before the repair, did not
have. Clearing the first route's guides ahead of the second (``grt::clear_route_guides``) changed
nothing: the second route stopped at once with the same GRT-0116. The stage now writes the repaired
and legalised database and routes it in a session of its own (flow/common/global_route_again.tcl).
There the route ran its 100 extra rounds and ended with 31 overflows (M2 15, M3 4, M4 4, M5 2, M6 5,
M7 1; 16.1% of the tracks used) where the route before the repair had none, and the router asked
for a layer adjustment of 3% against 0.15. So the hangs were the incremental route fighting real
congestion after the repair: its 125 hold buffers (margin 20 ps), 92 slew buffers (margin 25%) and
setup moves land in the crowded northern quarter of the spine. T18 has no detailed route, so the
merge change has not yet been taken through layout and sign-off. Next: judge at global route
whether the margins can be lower (T15 routed with 10 ps and none), or the repair's buffers can go
outside the northern quarter, before a detailed route.

The same stage with T15's margins (hold 10 ps, no slew margin; run T18b, from T18's tree) inserted
10 hold and 32 slew buffers, and the route after the repair had no overflow (15.9% of the tracks).
Setup at global route -27.6 ps on 11 endpoints (the slices' ``ro_ready`` and ``al_valid`` inputs
and gate enables in the crossbar and write ports), hold +7.7 ps. The top's settings are back at
these margins.

T18b's detailed route (12 threads) went 14,301, 6,430, 6,102, 3,667, 3,199, 2,802, 2,662 and 2,540
markers in its first eight rounds, far slower than T16's (887 after five rounds); it was stopped
there at the end of the pass, and the cause is not yet read.

Run T19: hold left to global route, M8 at half pitch
----------------------------------------------------

T18's tree stage, with a hold margin of 20 ps, inserted 3,175 hold buffers, almost all on the write
ports' input registers:

.. code-block:: text

   [INFO RSZ-0046] Found 2211 endpoints with hold violations.
   0 |  0 |    0 | 0 | +0.0% | -72.820 | -29431.908 | u_merge/out_valid$_SDFFE_PN0P_/SI
   final |  0 | 3175 | 0 | +0.5% | 20.000 | 0.000 | u_merge/out_vtx_slot[5]$_DFF_P_/SI

T15's final netlist holds about as many (3,102 instances named ``hold*``), although its tree stage
log reports 7 (its hold repair stopped at -68 ps with +0.3% of area, so the count it prints is not
the buffers it left). The number of hold buffers therefore does not explain why T18b's detailed
route converged so much more slowly than T16's. What differs is the global route: T15's route
after the repair was incremental, T18b's (and T19's) routes the whole repaired netlist in a session
of its own, and T18b's first route of that stage needed 25 extra rounds against overflow.

The input registers' hold misses are real, and they are not an estimate's artefact. An input's
budget counts from the clock arrival of one reference register near the mean (the sign-off's
``at_mean_arrival``), and OpenSTA gives no reconvergence credit between that register's clock path
and the capturing register's, although both share the tree down to the first branch buffers. At
SS the early and late derates then split the shared 330 ps of tree by about 40 ps, and with the
registers' own spread and the 8 ps of uncertainty every write-port input bit misses hold by 60 to
80 ps at a minimum input delay of 0 (the locked budget). On T15 the same paths carried four to six
hold buffers each (``hold7492``, ``hold5172`` and so on ahead of ``wr2_data[9]``'s register, read
with sign-off's own session of T15), and sign-off passed them.

T19 starts from T18's floorplan with three changes (commit 0e70ed5): the tree stage no longer
repairs hold on the top (``cts_hold_repair 0``), the global route stage takes a slew margin of 25%,
and the M8 straps stand at 10.8 um instead of 21.6 um, so that the northern rows lie within 7 um of
an M8 strap of each net (T15's last VSS strap on M8 lay 21.6 um below the north edge, and the drop
rose over those last 20 um to 1.67%). The placement and tree came out as T18's (the same delay
chains). After the tree: setup -44.8 ps on 6 endpoints. The global route stage found 1,515 hold
endpoints (-80.4 ps, the input registers) and inserted 1,472 hold, 94 slew and 27 setup buffers;
the route after the repair had no overflow (15.8% of the tracks).

========================== ========== ========== ==========
after global route         T15        T18b       T19
========================== ========== ========== ==========
nets before the repair     20,832     22,629     18,094
nets after the repair      n/a [1]    22,692     21,845
setup at SS (ps)           -10.2      -27.6      -41.2
endpoints missing setup    n/a        11         19
hold (ps)                  n/a        +7.7       +9.4
overflow                   0          0          0
========================== ========== ========== ==========

[1] T15's route after the repair was incremental and printed no count.

T19's setup misses at global route are the write ports' head and next gate enables (-41.2 ps at
``g_port[2].u_port_in/u_head_gate``), the slices' ``ro_ready`` and ``al_valid`` inputs (-27.6 and
-26.2 ps), ``request_oldest`` in the write ports and ``push_count`` in the launch queue.

T19's detailed route (10 threads) went 14,447, 6,793, 6,611, 4,116, 3,690, 3,624, 3,519 and 3,367
markers in its first eight rounds, as slowly as T18b's. Its stage log shows why the two differ from
T15/T16: the first route of the stage needed one extra round against overflow, as T15's did, but the
route of the repaired netlist in the session of its own needed about 30. The repair's 1,600 buffers
crowd the north end, and a route from scratch resolves that with detours that the detailed router
then cannot follow. T15 routed only the changed nets again (incremental), which T17 and T18 could
not finish only while their congestion was real.

Run T19i is T19 from its tree with the incremental route after the repair (``grt_incremental 1``,
from the same tree database): the stage finished in about 15 minutes at 3 threads, with the same
repair (1,472 hold, 94 slew and 27 setup buffers) and the same timing (setup -40.8 ps on 19
endpoints, hold +8.5 ps).

A routed-database ECO stage (flow/common/route_eco.tcl) takes a level's list of edits after the
detailed route. On T16 (five hold buffers ahead of scan inputs in the launch queue), the router's
second session first marked 354 spacing errors on M1 and M2 and kept them through the next round.
114 of the 121 nets with the tree's double-spacing rule carried them, against the rails and pins;
the other nets in the markers were their neighbours. With the rules taken off before the router
runs, the same edit routed with no marker after one round (5 minutes 43 seconds at 4 threads).
Threshold swaps from RVT to LVT change no wire, since both LEFs give the same pins and obstructions
and differ only in the implant layers.

T19i's detailed route (5 threads) was stopped in its second round (14,571 markers after the first,
8,404 at 80% of the second): with the same 3,633 hold buffers it did no better than T19.

Run T20: delay cells for hold
-----------------------------

T19's repair had put 3,633 BUFx2 on the write ports' input paths (T15: 3,102), four or five on
every bit between the north-edge pins and the input registers, since a BUFx2 gives about 28 ps at SS
against the 60 to 80 ps each bit needs. HB4xp67 gives about 70 ps for 1.4 times a BUFx2's area. T20
frees the kit's delay cells for hold repair only (``hold_cells``, after the slew and setup repairs,
which would otherwise take them as plain buffers) and routes only the repair's nets again
(``grt_incremental 1``), from T19's tree (commit 1032143).

========================== ========== ==========
after global route         T19        T20
========================== ========== ==========
hold cells                 3,633 BUFx2 1,366 HB4xp67
setup at SS (ps)           -41.2      -33.1
endpoints missing setup    19         28
hold (ps)                  +9.4       -20.3
endpoints missing hold     0          5
========================== ========== ==========

The hold repair stopped at -20.0 ps with five endpoints left (RSZ-0064), the write ports'
``request_oldest`` registers, whose setup misses too: their input paths need the hold delay and
have no setup room for it.

T20's detailed route (10 threads) went 8,564, 1,979, 1,741, 84, 10, 7, 7 and 0 markers and stopped
after eight rounds, in 23 minutes (T16: 33 rounds in 87 minutes; T19: 2,500 markers after twelve
rounds, stopped). The flow's own report on the final database, both corners loaded and the scan
enable left free: setup -6.1 ps on one endpoint (``g_port[0].u_port_in/wr_ready``), hold -35.0 ps
on 21 (scan inputs in the launch queue and the register block, the slice's ``scan_in``, and
``push_count`` in the launch queue). The final database went to GDS and into sign-off.

Sign-off run T20a (``signoff run`` on T20's final database and GDS, every item but drc, lvs, the
gate-level simulation and the function items, which do not depend on the layout) passed structure,
equiv, rtl, crossings, placement, macros, grid, routing, power, ir, constrained, exceptions, sdc,
corners and parasitics. Static drop now passes on both rails (T15: 1.67% on VSS), with the M8
straps at half T15's pitch. It missed:

* setup at SS in func, -98.8 ps on 110 endpoints: from ``u_slice1``'s ``ro_valid`` pin to the
  merge's ``ro_ready[3]`` register (the take and the skid's next state), the write ports'
  ``request_oldest`` registers from ``wr*_producer`` (-27 to -54 ps, behind the input paths' hold
  cells), and ``out_vtx_data`` of the merge (-37.7 ps);
* hold at FF in func, -10.6 ps (scan inputs of ``g_entry[1].count`` in the launch queue;
  ``request_oldest`` -7.7 and -5.3 ps), and in shift -55.1 ps from ``rst_n`` into the reset
  synchroniser's first stage and ``core_in_reset``;
* port skew, 62 ps against 44.45 ps (the merge's ``ro_ready[0]``, ``[2]`` and ``[3]``,
  ``out_valid``, ``skid_valid`` and ``wr_ready[0]``): the ``ro_ready`` registers sit late on the
  tree, which is what their setup needs, so moving them earlier trades one miss for the other;
* slew, 63 pins over 320 ps at SS: the crossbar's INVx2 and BUFx2 drivers of ``wb_data`` towards
  the slices, about 48 fF each.

The ECO list flow/gsr_top/eco_route.tcl, written by scripts/eco_list.py from this run's reports,
puts eight delay cells on the hold misses named above (each chosen by hand, with its reason in the
generator), upsizes the 63 slew drivers (INVx2 to INVx4, BUFx2 to BUFx4f) and swaps 197 cells on the
failing setup paths from RVT to LVT. On T20's routed database the router's second session went
1,286, 44, 29 and 0 markers.

Run T20e: T20 rebuilt with the ECO list, whole sign-off
-------------------------------------------------------

Every build product of the earlier runs was lost with the machine, so both levels were rebuilt from
the committed files (``make signoff`` at 8 threads, commit 7740c13). The slice came out as S23:
the router's first round left 6,985 markers as before, and its sign-off gave the same setup
(+3.9 ps) and hold (+4.3 ps) and ``SIGNOFF PASS gsr_slice``, with the ``record`` item matching
runs/signoff.csv. The top came out as T20 up to the routed database: global route -33.06 ps on
28 endpoints and hold -20.25 ps on 5, the detailed route 8,564, 1,979, 1,741, ... and 0 markers.
The ECO list of T20a applied to it by name (71 cells placed, 197 swaps) and its route went 1,286,
44, 29 and 0 markers, as on T20.

The first ``make signoff`` stopped at the slice: the flow exports ``GSR_TEST_FREE``, so sign-off,
called from make, read the SDCs with ``scan_en`` and ``test_mode`` free, and found 3 exceptions
with 8,918 excepted endpoints and a port skew of 46.8 ps on the slice, which its direct run on
S23 had not. Every signoff call in the Makefile now runs without the variable (commit 7740c13).

The whole sign-off of T20e (every item, drc, lvs, the gate-level simulation and the function items
included; build/signoff_t20e) passed 25 items and left:

* setup at SS in func, -22.4 ps on 67 endpoints (T20a: -98.8 ps on 110): the round-1 swaps
  cleared the merge's ``ro_ready`` and ``out_vtx_data`` paths, and what is left are the write
  ports' input paths into ``next_data``, ``next_producer``, ``request_oldest`` and ``fill``
  (``wr*_data`` to ``next_data``: the port, an HB4xp67 of 124 ps, the input buffer and a second
  HB4xp67 of 154 ps), and ``ro_ready[3]`` from ``out_ready`` (-4.3 ps). At FF the same endpoints
  have 71 to 86 ps of hold slack, a few 11 to 30 ps: the repair at global route put more delay on
  them than sign-off's fast corner needs;
* hold: met, +1.4 ps at FF (``push_count`` of the launch queue from ``ln_valid``), and in shift
  after the round-1 delay cells at the reset synchroniser;
* port skew, 62.2 ps at SS (54.9 at TT, 50.7 at FF) against 44.45 ps: ``ro_ready[0]``, ``[2]``,
  ``[3]``, ``out_valid`` and ``skid_valid`` of the merge at 572 to 575 ps and ``wr_ready[0]`` at
  568 ps, against a mean of 513 ps. The merge's registers hang on two leaf buffers at the south
  end, each at the end of a long wire from its level-2 buffer (about 90 ps of wire and 66 ps of
  leaf buffer at SS). No clock net of the same root within 150 um of them has its sinks 10 to
  40 ps after the mean (scripts/eco_trial.tcl, step ``skew``), and a move to the level-2 net
  would put them 13 ps before the mean, about 60 ps earlier, which ``ro_ready[3]`` (-4.3 ps) has
  no setup for. It stays open for the tree;
* slew, one pin: the crossbar's ``_3325_`` (INVx2) at 378 ps against 320 ps;
* ir: passes, so its pending row had to go.

The time of ``make signoff`` on this machine at 8 threads: 48.6 minutes in the first call
(slice to GDS, views and sign-off, top to its tree) and 65.5 minutes in the second (slice
sign-off again, top from its tree to GDS and its whole sign-off, 17 minutes of it in drc), about
114 minutes in all; the project's own checks come on top.

Run T20f: second ECO round
--------------------------

scripts/eco_trial.tcl tries edits in memory on sign-off's own database and SPEF, one corner and
mode a session: at SS it makes the delay cells on each failing path one size smaller, largest delay
first, until the endpoint has 5 ps of setup slack; at FF (func and shift) and TT it takes a size
back wherever hold falls below 3 ps. On T20e it settled on 91 HB4xp67 to HB3xp67 and one BUFx3
to LVT, with no setup miss left at SS in func and shift and no hold miss at FF and TT (worst
grown endpoint +7.9 ps at SS); no size had to be taken back. scripts/eco_list.py keeps round 1's
edits (``--keep``) and adds these and the upsized ``_3325_`` (commit a43b6a5). The route of the
ECO went 1,755, 49, 29 and 0 markers.

Port skew after T20f
--------------------

The clock arrival that sign-off measures for each register (the mean of the registers' arrivals,
``::clock_arrival::measure``) can be read on the flow's own databases with its estimates. On
T20's tree (placement estimate) the merge's registers arrive 133 to 152 ps after the mean, on its
global route 83 to 89 ps after it, and in sign-off of T20f 55 to 62 ps after it, so the miss shows
from the tree stage on.

Runs T21a and T21b took T20's placement through the tree again with ``-distance_between_buffers
60`` (T21a) and with that and ``-sink_clustering_max_diameter 30`` (T21b), to buffer the long
level-2 wire to the merge's leaf buffers. At the tree stage the merge's registers still arrived 138
to 157 ps (T21a) and 140 ps (T21b) after the mean, and setup was worse (-49.9 and -63.4 ps against
-44.8 ps), so both were stopped before global route. The two in-memory trials on T20f's sign-off
database (scripts/eco_trial.tcl, steps ``skew`` and ``report``) are in signoff/pending: no clock
net of the same root lies near the merge's registers in the right window, and a move up to a
level-2 net behind a buffer leaves ``ro_ready[3]`` short of setup, since its path from the
slices' ``ro_valid`` crosses the merge's cells, which lie along the whole spine (picture of
T20f). The next attempt is a placement one: the merge's cells held in the southern half of the
spine, near the release pins of all four slices, so that ``ro_ready`` has setup to give up, then
the registers moved to an earlier branch.

Run T21c took T20's scan database through global placement with the merge's 3,120 cells held in
one box of the spine (x 101 to 150 um, y 40 to 200 um, an odb region and group, in a work tree and
not committed). Detailed placement stopped with DPL-0036: 74 cells, buffers that the placer's
timing-driven repair had added in the merge and that joined no group, found no site. The box and
the group's handling of new buffers need another pass; it was not pursued in this one.

Run T20g: the flat miss at a slice's wb_key
-------------------------------------------

Flat timing of T20f with S23 (runs/flat) missed setup by 27.2 ps inside ``u_slice3``, from the
crossbar's ``key_q[3]`` to ``[5]`` registers through ``wb_key`` into the tag store, where the top
alone, timed by the slice's Liberty view, had +15.7 to +24.4 ps. The top's side of those three bits
was a BUFx2, a BUFx3 driving a 22 fF wire and an INVx1 before the pin (120 ps in the INVx1 stage
alone). Round 3 makes them BUFx4f, BUFx6f and INVx3, all LVT (scripts/eco_trial.tcl, step report:
+86.5 to +96.9 ps at the pins; step check: no hold change at FF). The route of the ECO went 1,944,
49, 29 and 0 markers. The whole sign-off of T20g (runs/excerpts/T20g_top_signoff.txt) passes 28
items, setup +3.8 ps at SS and hold +1.4 ps at FF, and leaves only the port skew (62.1 ps) and the
record open: ``SIGNOFF OPEN gsr_top``. Flat timing of T20g with S23 has every slice port positive in
all four contexts and both corners, and misses func setup by 21.7 ps at SS on the write ports'
input paths into ``next_data`` (1,106 ps in all), which sign-off of the top alone passes with
+3.8 ps. The difference is on paths from the top's input ports alone (``rst_n`` into the reset
synchroniser too: -9.7 ps flat, +15.9 ps in sign-off), which points at the port budgets'
reference: the flat run takes it from the mean clock arrival of every register of the flat
design, slices included, and sign-off from the top with the slices as views. This was not checked
further.

Run T20h: round 4 asks scripts/eco_trial.tcl for 30 ps of setup at SS on T20g's sign-off database
(the grow step with a target of 30 ps), with the same hold checks at FF func, FF shift and TT func:
183 delay cells one size smaller (33 of them HB4xp67 to HB2xp67 over two rounds) and 16 cells to LVT,
with no hold below 3 ps. One of the 183, a delay cell that round 1 inserts at the reset synchroniser
(``eco_hold_06293``), stopped the ECO stage at its name check, since the list can name it only
after the flow has placed it; it was left out, and eco_trial.tcl no longer offers such cells. Some clock-gate enables cannot reach the target (the crossbar's
``g_slice[3]`` gate at +6.8 ps, a port's head gate at +10.3 ps), having no delay cell on their paths.

T20h (round 4) routed clean and signed off as T20g did (setup +7.5 ps, hold +1.9 ps; ``SIGNOFF
OPEN gsr_top``). Its flat run with S23 missed func setup at SS on three endpoints: the reset
synchroniser's first stage from ``rst_n`` (-9.3 ps; +14.9 ps in sign-off), the merge's output-gate
enable (-1.2 ps) and ``ro_ready[3]`` (-0.1 ps), both from ``u_slice1``'s ``ro_valid``.

Run T20i: round 5 (scripts/eco_list.py, ``HOLD_CHANGES`` and a hand-chosen trial list, each checked
in scripts/eco_trial.tcl at SS and at FF func and shift and TT): the second of round 1's two delay
cells at the synchroniser HB4xp67 to HB3xp67 (sign-off setup +14.9 to +43.0 ps, shift hold at FF
+36.6 to +27.6 ps in the trial), a BUFx6f and an OR5x2 on the gate enable's path (+17.8 to
+22.9 ps in the trial), and the ``ro_ready[3]`` register to LVT (+19.5 to +36.4 ps; its D pin sees
a 137 ps slew at the end of a long wire, where the LVT flop's setup time is much shorter). A
stronger OR3 or buffers on ``ro_ready[3]``'s path made it slower in the trial, since the path is
wire-bound. The ECO's route went 2,601, 106, 59, 3, 2, 2 and 0 markers. The whole sign-off
(runs/excerpts/T20i_top_signoff.txt): ``SIGNOFF OPEN gsr_top``, 28 items pass, setup +7.5 ps at SS
(the crossbar's clock-gate enable of ``u_slice3``), hold +1.9 ps at FF, slew and IR as T20f,
port skew 62.1 ps open. Flat timing of T20i with S23: the synchroniser and ``ro_ready[3]`` pass;
the gate enable stays at -1.2 ps in the flat run (+22.9 ps in sign-off of the top alone), the
design's only flat miss (runs/flat).

Run T22: the top on the rebudgeted slice
----------------------------------------

T22 rebuilds the top from its floorplan on slice run S24 (the rebudget) with two changes at the
cause of T20's port-skew miss. The output merge's 3,120 cells are held in a box of the spine's south
part during global placement (``flow/gsr_top/merge_region.tcl``: x 105.6 to 145.6 um, y 15 to 140 um,
5 um lanes beside the slices), and the group is taken off before the repair's buffers are legalised,
which removes the cause of T21c's DPL-0036. After the trunk, each subtree on the trunk's delay chain
is moved to the chain tap that brings its registers nearest the registers' mean (``trunk_taps`` in
``flow/common/clock.tcl``). The tree builder had left the free registers (most of the write ports',
the launch's and the merge's port registers) 31 to 65 ps after the gated ones; the gated subtree
stays on the chain's end and the free one goes to the first tap.

T22's placement, tree and global route read slice views written by an intermediate version of the
view script, so T22 cannot be rebuilt from the committed files; it served to judge the two changes,
and run T23 repeats it on S24e's final views. At the tree stage the port registers arrived -24.0 to
+20.9 ps from the mean at SS, TT and FF (``build/gsr_top/7_cts_port_registers.txt``, placement
estimate; T20i's tree: the merge's registers +90 to +96 ps, ``u_launch``'s ``al_valid[3]`` +115 ps).
Global route had setup -43.7 ps on five endpoints from the top's input ports, no overflow and hold
met; the router ended with no marker after 30 minutes.

Sign-off of T22 with S24e's views (``runs/excerpts/T22_top_signoff.txt``) passes the port skew at
every corner and mode: 18.7 ps against 44.45 ps (T20i: 62.1 ps), so the pending row is gone. What
fails is the class of T20's first round, before any ECO: setup -33.2 ps at SS on ``ln_count[1]`` to
``u_launch/launch_room`` and three more endpoints (-13.5, -9.0 and -5.3 ps), hold in shift mode
-47.1 ps from ``rst_n`` to the reset synchroniser and -30.5 ps to ``core_in_reset``, and 85 slew pins
over 320 ps on the crossbar's long nets (worst 405.9 ps). Every function item, DRC, LVS, routing, IR
drop and power pass. ``launch_room``'s path spends about 60 ps on a 130 um wire from the ``ln_count``
input buffer at the north edge to the launch allocator at y = 218 um, which the flow placed between
the ports and the slices' allocation pins.

Runs T23 and T23e: the top from the committed files, and its first ECO round
-------------------------------------------------------------------------------

T23 repeats T22 on slice run S24e and its final views. A clean checkout built at the same time gave
the same placement, tree and global-route reports byte for byte. Its global route had setup
-46.7 ps on three endpoints and hold -53.5 ps on five, the router again ended with no marker, and
sign-off (``runs/excerpts/T23_top_signoff.txt``) failed on slack and slew only: setup -51.2 ps at SS
(``ln_count[1]`` to ``launch_room``, 8 endpoints), hold -48.3 ps at SS and -37.4 ps at FF on write
port 0's ``next_producer`` registers from ``wr0_producer``, shift hold at the reset synchroniser,
and 86 slew pins. The clocks item passed with no pending row.

``launch_room``'s register sat 44 ps before the mean at SS on a leaf of the free subtree. On
sign-off's own wires (``scripts/eco_trial.tcl`` and a probe of the clock pin) a delay cell ahead
of its clock pin took the path from -51.2 to +1.1 ps with an HB3xp67, left the register 27 ps after
the mean, and kept its paths out at +280 ps at SS and its hold at +13.6 ps at FF; its scan input
fell to +5.2 ps at FF in shift and gets an HB1xp67 of its own. A repeater halfway along the
``ln_count[1]`` net (T22: 4.9 kohm and 20 fF from the input buffer at the north edge to the
allocator 130 um south) comes with it. The write port's five ``next_producer`` bits have 264 ps of
setup at SS, so each gets an HB4xp67 and an HB2xp67. Round 1 (``flow/gsr_top/eco_route.tcl``,
generated by ``scripts/eco_list.py``) holds these 18 delay cells and the repeater, 85 slew drivers
one size up and 18 edits settled by ``scripts/eco_trial.tcl`` (hold cells one size smaller and LVT
swaps, grown to 10 ps at SS and checked at FF func, FF shift and TT). The ECO's route ended with no
marker.

T23e's sign-off (``runs/excerpts/T23e_top_signoff.txt``, stopped after the IR check to make way
for round 2) met setup at every corner and the port skew, and left hold -0.1 ps at FF on one
crossbar scan input and 6 slew pins (worst 383.7 ps). Round 2 adds a delay cell there and six
drivers one size up.

Runs T23f and T23g: rounds 2 and 3
----------------------------------

Round 2 (a delay cell at ``u_crossbar/g_slice[2].data_q[66]``'s scan input, six slew drivers one
size up) met every slack item of sign-off on T23f and left two slew pins over the limit, on other
crossbar nets than before (344.3 and 323.9 ps), since each ECO reroutes the changed nets. Round 3
therefore takes every crossbar driver above 285 ps at SS, read with ``report_check_types`` at a
285 ps limit on T23f's sign-off database and parasitics: 33 inverters INVx2 to INVx4. Each round's
route ended with no marker.

T23g's whole sign-off (``runs/excerpts/T23g_top_signoff.txt``) gives ``SIGNOFF OPEN gsr_top: 29
passed; open: record``: setup +7.4 ps at SS, hold +0.9 ps at FF, slew within 320 ps, port skew
40.3 ps against 44.45 ps (the delay cell at ``launch_room``'s clock moved that register to the late
side), IR drop 0.79% on VDD and 0.56% on VSS, DRC, LVS, gate-level simulation and every function
item passing. The flat run with S24e passes in both modes and check-abstract passes (runs/flat).
The layout picture (``runs/pictures/top_routed_T23g.png``) shows part of the merge pressed against
the north edge of its placement box, towards the north pair's release pins; the top still uses 605
to 648 ps of the release stream's 600 ps budget (*Slice port budgets*, section After the rebudget).

Runs T25 and T25a: the RTL of release 1.2
-----------------------------------------

T25 builds the top from commit eec01bf's files on slice run S26, whose netlist and layout equal
S25's. The RTL has eight release requests ahead and a merge queue of eight (14,942 cells at
synthesis against T24's 14,593), and T24g's ECO list, which names cells of T24's netlist, is out
of the flow (``runs/eco/gsr_top_T24g_eco_route.tcl``, run at commit 8af3550). Global route had no
overflow and setup -42.8 ps on the flow's estimate, the router ended with no marker, and the
routed-database stage, which only added the spare cells, stopped on ``[ERROR DRT-1231] Pin
u_launch_fifo/g_entry\[24\].count\[2\]$_DFF_P_/SE does not have access point``. Destroying that
net's wires did not help; destroying those of the 80 nets of every cell within 3 um of the pin did,
and ``flow/common/route_eco.tcl`` now does so when the router stops there.

Sign-off of T25 (``runs/excerpts/T25_top_signoff.txt``) failed on the same classes as T22 to T24,
and passed every function item, DRC, LVS, IR drop and the port skew (24.7 ps):

=========================================== ================ =================================
item                                        T25              T25a (round 1)
=========================================== ================ =================================
setup at SS (func)                          -37.1 ps         +0.8 ps
  worst endpoint                            ``launch_room``  ``g_port[3]``'s head-gate enable
hold at FF (func / shift)                   -36.9 / -44.6 ps +2.1 / +2.1 ps
hold at SS (func)                           -51.3 ps         +14.4 ps
slew pins over 320 ps at SS                 13               0
port skew at SS                             24.7 ps          35.8 ps (``launch_room``)
IR drop VDD / VSS                           0.79 / 0.55%     0.79 / 0.55%
=========================================== ================ =================================

The setup misses were ``ln_count[1]`` to ``launch_room`` (-37.1 ps) and 36 input paths of the
write ports through the delay cells that the flow's hold repair put there (HB4xp67, up to 145 ps
each at SS). The hold misses were ten ``next_producer`` bits of ports 0 to 2 (-30.1 to -51.3 ps at
SS), the reset synchroniser and ``core_in_reset`` in shift mode, and 15 scan inputs (up to -9.5 ps
at FF). Round 1 (``flow/gsr_top/eco_route.tcl``, generated by ``scripts/eco_list.py`` with
``HOLD["T25"]``) holds:

- delay cells: HB4xp67 and HB3xp67 at the synchroniser, HB4xp67 and HB2xp67 at ``core_in_reset``
  and at each of the ten ``next_producer`` bits, HB1xp67 or HB2xp67 at the 15 scan inputs;
- ``launch_room``: with an HB3xp67 ahead of its clock pin a probe on sign-off's database and SPEF
  put the register 45.9 ps after the mean at SS, over the port-skew limit of 44.45 ps. It gets an
  HB2xp67 (31.2 ps after the mean) and its flop's LVT twin (setup +3.8 ps in the probe, hold
  +14.4 ps at D at FF);
- 50 of the flow's HB4xp67 cells one size smaller (``scripts/eco_trial.tcl`` grow to 8 ps at SS,
  checked at FF in both modes), and the one RVT inverter on the head-gate enable's path to LVT;
- every driver above 285 ps at SS (33 inverters INVx2 to INVx4), read at a 285 ps limit on the
  sign-off database, so that the reroute does not leave new slew misses as in T23f.

The ECO route met the same DRT-1231 stop and passed on the retry with no marker. T25a's whole
sign-off (``runs/excerpts/T25a_top_signoff_record.txt``) gives ``SIGNOFF PASS gsr_top: 29
passed`` and was recorded with ``--record``. Its margins are thin: setup +0.8 ps at the head-gate
enable of write port 3 (from ``g_port[1]``'s ``head_kind`` through the crossbar arbiter) and hold
+2.1 ps at FF on a crossbar scan input.

Run T25b: round 2 from the budget shares
----------------------------------------

Flat timing of T25a with S26 passes, but ``make check-budget-share`` finds 13 of the 200 shares
over their budgets (``runs/flat/T25a_S26_budget_share.txt``): ``ro_valid`` of all four slices (up
to 628.9 ps of 600), ``ro_last`` of the north pair (610.6 ps), ``u_slice1``'s ``ro_vtx_data``
(600.3 ps), and six ``st_`` shares (up to 302.4 ps of 260). Each ``st_`` path holds one HB4xp67
that the flow's hold repair put between the slice pin and ``u_reg_core``'s event register (124 to
149 ps at SS), and every ``ro_valid`` and ``ro_last`` path ends through the merge's NAND2x1
``_4631_`` (154 ps of slew) and a BUFx2 into ``release_count``. Round 2
(``runs/eco/T25a_round2_edits.txt``, probed in memory on T25a's sign-off database and SPEF through
each slice pin at SS and FF) makes those delay cells one to three sizes smaller within each hold
share's margin, strengthens the release-count path (NAND2x2, BUFx4f, AND3x2, two OA33x2 to LVT and
the HB4xp67 on ``u_slice2`` and ``u_slice3``'s ``ro_valid`` to HB2xp67), and takes write port 3's
head-gate enable from +0.8 to +8.5 ps in the probe (``g_port[1]``'s two ``head_kind`` flops to
LVT, the arbiter's AND5x1 to AND5x2). Three scan inputs below 5 ps of hold at FF get an HB1xp67.

T25b's whole sign-off (``runs/excerpts/T25b_top_signoff_record.txt``): ``SIGNOFF PASS gsr_top: 29
passed``, recorded with ``--record``; setup +7.9 ps at SS (T25a +0.8 ps), hold +6.7 ps at FF
(T25a +2.1 ps), port skew 35.8 ps, IR drop and power unchanged.
