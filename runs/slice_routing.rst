Slice routing
=============

Level ``gsr_slice``, stages ``8_grt`` and ``9_route``. Global route ran with the platform's
capacity reduction of 0.25 on every layer and met no overflow in any run here. The detailed
router's markers are from its own log (``build/gsr_slice/9_route.log``) and its report of the
round named.

Run S18: the tag ways' pin edge
-------------------------------

S18 is the RTL of commit bcaf2c2 on the floorplan of run S15: the four tag ways stacked two rows
apart, 12 um in from the spine-facing edge, their pins facing the edge. Clock tree +2.6 ps setup
and +10.0 ps hold, global route -1.5 ps (one endpoint) with M3 the fullest layer at 37%.

The detailed router started from 14,837 markers and stalled::

    round    0       1      2      3      ...   8
    markers  14,837  4,396  3,924  3,476  ...   3,167

    Viol/Layer          M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      2      0    259      0    227      0
    Short                1      0    112      7    447     52     64
    eolKeepOut           6      0     85      0   1592      0    156

The report of round 1 places 3,564 of the 4,396 markers between x = 10 and 15 um, on the tag ways'
pin edge at x = 12 um: M5 wires and V4 cuts of neighbouring pins at the same x, for example::

    violation type: Short
      srcs: net:u_tag/g_way\[3\].entry\[17\] net:u_tag/g_way\[3\].entry\[20\]
      bbox = (12.0000, 143.0170) - (12.0240, 143.0190) on Layer M5

A 64x28 way has its 65 pins on consecutive M4 tracks of its lower half, each 36 by 24 nm at the
macro's edge. The router reaches most of them with a via on the pin, and neighbouring vias cannot
stand on one column. With the ways two rows apart and standard cells up to 2 um from the pins,
there was no room to lead each pin out on M4 and step the vias apart. 832 markers elsewhere, 209
of them at the ring banks' pins, came and went between rounds.

A trial of the same run with the core grid's M5 and M6 straps at 10.8 um instead of 5.4 um started
from 14,267 markers, the same count within 4%, and was stopped: the straps were not the cause.

The floorplan now stands the ways ten rows apart at 15 um with a soft keep-out of 5 um in front of
their pins (commit f0105da), run S19.

Run S19: a soft keep-out
------------------------

S19 put the ways ten rows apart at 15 um with a soft placement blockage of 5 um in front of their
pins (commit f0105da). Clock tree +0.4 ps and +9.8 ps hold, global route +5.3 ps and +10.0 ps. The
blockage held nothing back: 228 cells stood in it after placement and repair, and the router's
first round stopped with an error on the ways' pins::

    [ERROR DRT-0255] Maze Route cannot find path of net u_tag/g_way\[3\].entry\[17\] in worker of
      routeBox ( 11970 135660 ) ( 15960 139650 ).

Run S20 keeps the ways' positions and cuts the rows 7 um short of every macro's sides instead, so
that no cell can stand in front of any macro's pins.

The floorplan of record stays S18's for this pass (commit 1f799db's ``floorplan.tcl``, with eight
router rounds): S19 stopped with an error, and S20 is still being judged. The top and the sign-off
runs of this pass rest on S18.

Run S20: rows cut 7 um from the macros
--------------------------------------

S20 keeps S19's positions of the ways and cuts the rows 7 um short of every macro's sides. Clock
tree +0.4 ps, global route -31.9 ps at one endpoint (``wb_valid`` into the coarse gate, see the
sign-off record of S18). The router's first round stopped with the same DRT-0255 on the ways'
pins, with no cell near them. At x = 15 um the ways' pins sit off the M5 track grid (pitch 48 nm,
15.000 um is 312.5 pitches), while at 12 um they sit on it; a way's pins can then be reached
only on M4, and the router finds no path for some of them. A further trial needs the ways on the
M5 grid as well as the room in front of them. S18 stays the slice of record.

RTL change after these runs: port valids and the coarse gate
-------------------------------------------------------------

S20's global route missed by 31.9 ps on ``wb_valid`` into the coarse gate's enable, through two OR
gates, and T11 missed by 38 ps on ``al_valid`` and 25 ps on ``rl_valid`` into the same enable
from the top. The gate is clocked about 390 ps before the slice's registers, so a port valid has
the period less the slice's insertion delay, less the budget that the top uses. Writes and
release requests come only for a live context, which the registered activity term already holds
open, so the enable now takes ``al_valid`` alone of the three (commit after fa1e82b). The bench
(16 runs), coverage and the mutant draws at both levels pass with the change. The layouts of this
pass (S18, T12, T13) predate it.

Run S21: the committed RTL and flow
-----------------------------------

S21 rebuilds the slice from commit f242fda (only ``al_valid`` of the port valids at the coarse gate,
a buffer at every port) on S18's floorplan. The router again stops near 3,100 markers in eight
rounds (3,099, 389 shorts, the same open net), at the same pin edges. Sign-off: setup +12.9 ps at
SS and hold +0.15 ps, gate-level runs and port buffers pass; the rest is in ``signoff/pending``
(``runs/excerpts/S21_slice_signoff.txt``).

Run S22: SRAMs on the track grid
--------------------------------

The markers of S18 to S21 had one cause. The SRAMs' M4 pins sit 48 nm apart from the macro's origin,
and M4 and M5 tracks run every 48 nm from an offset of 12 nm, so a pin lies on a track only when
the macro's origin is a multiple of 48 nm. The ways stood on row multiples (161.73 um and so on) and
the banks at 0.54 um and 59.162 um, all off that grid, and the router could reach the pins only off
track. S22 puts every SRAM origin on the 48 nm grid (at most 48 nm from S21's places) and changes
nothing else in the floorplan.

Two other changes came with it. The core's M5 straps are 2.7 um apart instead of 5.4 um, since
the drop at the tag ways (2.12%) came from the two or three straps that crossed each way; straps of
the ways' own in a macro grid were tried first, but the grid generator cut them short of the M6
straps and left the ways unconnected. The clock tree stage now trims the delay chains that the tree
builder puts ahead of a small branch: the two free-clock registers were 47 ps after the registers'
mean, and two of their 14 delay buffers are bypassed (now 1 ps after it).

=================== ============ ============
figure              S21          S22
=================== ============ ============
router markers      3,099        0
signoff routing     fail         pass
signoff drc / lvs   fail         pass
IR drop VDD         2.12%        0.95%
port skew (SS)      55 ps        28 ps
setup (SS)          +12.9 ps     -7.9 ps
hold (FF)           +0.15 ps     +4.3 ps
=================== ============ ============

The router went from 6,990 markers in its first round to 893 and then none. The whole sign-off
run (``runs/excerpts/S22_slice_signoff.txt``) passes 20 checks and fails only setup: 8 endpoints
miss by 7.9 ps at most, all from ``wb_key[3]`` and ``wb_key[4]`` through their input buffers
(a BUFx2 driving eight loads) into the tag compare registers. The flow's own final report had shown
+104 ps there, because it read the constraints before extraction and so took a register 60 ps early
as the port budgets' reference. The final stage now reads them after extraction.

A first timing ECO stage on the routed database (setup and hold repair against extracted wires in a
session with both corners, incremental global route, the touched nets' wires destroyed, detailed
route) failed and is not in the flow. Its repair found no setup miss and 500 hold misses that
sign-off does not see (hold +4.3 ps there), so the session's timing still differs from sign-off's;
its 816 rerouted nets left the router at 822,449 markers after the first round and it stopped with
DRT-0206 (connectivity). The slice's setup miss therefore stands in ``signoff/pending``. The next
attempt should read sign-off's own parasitics and one corner a session, and resize the two input
buffers in place rather than reroute.

Run S23: five resized cells on the paths of S22's setup miss
------------------------------------------------------------

The cells were chosen on sign-off's own inputs of S22: its netlist, its extracted SPEF at SS and the
functional SDC, read into one STA session with one corner (``replace_cell`` on each candidate, then
the worst slack again). The two ``wb_key`` input buffers (BUFx2 driving eight loads with a 107 ps
edge) decide the eight failing endpoints; three further cells drive the slowest edges of the next
paths in line, which stood within 0.6 ps of zero:

=================== ================= ============== ===========================================
cell                S22               S23            path
=================== ================= ============== ===========================================
input2768           BUFx2 (L)         BUFx4f (L)     ``wb_key[3]`` to the tag compare registers
input2769           BUFx2 (L)         BUFx4f (L)     ``wb_key[4]`` to the tag compare registers
u_release/_1153_    INVx1 (R)         INVx3 (R)      release engine to a bank's ``addr_in[6]``
u_output/place1841  BUFx3 (R)         BUFx6f (R)     ``ro_ready`` to the output queue's entries
u_ring/place2235    BUFx6f (R)        BUFx12f (R)    ``read_slot`` to ``u_release/stage_cut``
=================== ================= ============== ===========================================

On S22's wires this gave setup +4.0 ps at func/SS and left hold unchanged at every corner and in
both modes. The list is ``flow/gsr_slice/eco_resize.tcl``; the stage ``flow/common/eco.tcl`` stops if a
name or a master differs from it, since the names hold only for this netlist.

The first way tried was an ECO on the routed database: resize, legalise with every other cell locked,
destroy the wires of the ten touched nets, incremental global route and detailed route. The router
then reported 726 markers after its first round and 652 after its second, 267 of them M1 spacing
and 380 M2 spacing, which S22's own route never had and which did not fall; in the third round it
stopped with DRT-1231 (no access point for ``u_release/_1073_/A``, a net it had not touched). A
second router session on the top's routed database (run T15) showed the same: 15 markers before, 369
after its first round (140 on M1, 214 on M2) and 369 after two more. A router session on a routed
database therefore does not go on cleanly in this flow, and the cause was not found. The stage
instead resizes the listed cells after global route (``8_eco.odb``), and the detailed route takes
the whole netlist as before.

=================== ============ ============
figure              S22          S23
=================== ============ ============
router markers      0            0 (6,985, 892, 450, 13, 0)
setup (SS)          -7.9 ps      +3.9 ps
hold (FF)           +4.3 ps      +4.3 ps
IR drop, port skew  see S22      pass
=================== ============ ============

The whole sign-off run of S23 passes every check (``runs/excerpts/S23_slice_signoff.txt``); its
figures are the slice's row in ``runs/signoff.csv``.

Run S24: the rebudgeted slice
-----------------------------

S24 is the slice of the rebudget (document *Slice port budgets*, section Rebudget) on the frozen RTL
and the outline fixed at S23's core, 100.602 x 168.210 um (synthesis unchanged, 53.0% of the core at
the floorplan). Only the functional constraints changed, so the run starts at global placement.
The new input budgets ask up to 80 ps more of the slice's paths from ``wb_key``, ``wb_kind`` and
``wb_valid``, and the release stream's outputs must leave 300 ps earlier than before. The flow's
repair met all of it at placement (+3.8 ps after the tree, +0.9 ps at global route, hold met), and
the router ended with no marker.

Sign-off on S24 missed setup at SS by 7.6 ps on 23 endpoints, all from ``wb_key[3]`` and ``[4]``
through the tag store's near-owner compare (four RVT cells of OA211, OR3, OA21 and AO21 after two
fanout buffers), the same class of path as S22's miss. The routed-database ECO stage
(``flow/common/route_eco.tcl``) takes the list ``flow/gsr_slice/eco_route.tcl``: 85 RVT cells on the
paths below 8 ps at SS swapped to LVT, chosen by ``scripts/eco_trial.tcl`` (step grow) on S24's own
sign-off database and parasitics and checked for hold at FF in both modes. A swap keeps footprint
and pins, so no wire changed. The result is run S24e.

=================== ============ ============ ============
figure              S23          S24          S24e
=================== ============ ============ ============
setup (SS)          +3.9 ps      -7.6 ps      +8.0 ps
hold (FF)           +4.3 ps      +5.5 ps      +5.5 ps
router markers      0            0            0
cell area           3,691.0 um2  3,694.3 um2  3,694.3 um2
power               44.27 mW     44.22 mW     44.22 mW
verdict             PASS         FAIL (slack) PASS
=================== ============ ============ ============

Each port group's slack in the slice alone against the new budgets (``runs/budgets/S24e_slice_ports_slow.tsv``,
from ``scripts/impl_checks/slice_ports.tcl`` on the flow's final database and SPEF) is positive, the
smallest +14.4 ps at ``ro_last``, +16.0 ps at ``ro_vtx_data`` and +22.7 ps at ``wb_key``. The sign-off
excerpts are ``runs/excerpts/S24_slice_signoff.txt`` and ``runs/excerpts/S24e_slice_signoff.txt``.
