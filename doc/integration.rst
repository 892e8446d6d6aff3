Sotkamo-GSR integration notes
=============================

Sotkamo-GSR is delivered as the hardened block ``gsr_top``, which contains
the four placed instances of the hardened ring slice ``gsr_slice``. The chip
places one ``gsr_top`` in each geometry engine, between the shader arrays'
write buses and primitive setup. These notes give what chip integration needs
to place, connect, constrain and test the block, and what the top needs from
the slice where it places it. The ports, registers and protocols are
specified in *Sotkamo-GSR interface*, and the design itself in *Sotkamo-GSR
specification*.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from the final databases
into ``build/handoff``, and none of them is committed. The release passes the
names of the runs, for example ``make handoff HANDOFF_SLICE_RUN=S23
HANDOFF_TOP_RUN=T20i``. Without them the manifest says ``unnamed``.

=============================== ============= ==================================
file                            level         source
=============================== ============= ==================================
``gsr_slice.gds``               slice         the flow's final GDS
``gsr_slice.lef``               slice         abstract of the routed slice
``gsr_slice_CORNER.lib``        slice         timing model of the routed slice,
                                              one session a corner
``gsr_slice.v``                 slice         sign-off's final netlist
``gsr_slice_CORNER.spef``       slice         sign-off's extraction
``gsr_slice_MODE.sdc``          slice         the one constraint set for all four
                                              placements
``gsr_top.gds``                 top           the flow's final GDS, slices merged
``gsr_top.lef``                 top           abstract of the routed top
``gsr_top_CORNER.lib``          top           timing model of the routed top,
                                              one session a corner
``gsr_top.v``                   top           sign-off's final netlist
``gsr_top_CORNER.spef``         top           sign-off's extraction
``gsr_top_MODE.sdc``            top           constraints of each mode
``manifest.tsv``                both          size and SHA-256 of each file, its
                                              source, run and commit
=============================== ============= ==================================

CORNER is ``slow``, ``fast`` or ``typical`` (SS at 0.63 V and 100 C, FF at
0.77 V and 0 C, TT at 0.7 V and 25 C), and MODE is ``func`` or ``shift``.
The netlists and the SPEF come from the sign-off run of each level, which
extracts afresh from the final database, so that the netlist and its SPEF
name the same nets. The views of both levels are written by the
Makefile's own rules when missing, and never rebuild the flow.

The target fails, and writes no folder, when an input is missing or empty,
when a view is older than its level's final database, when a sign-off run
read other files than those handed off or any file it read has changed
since, when its verdict is neither PASS nor OPEN, or when the slice in the
top's GDS is not the slice's own GDS. ``make handoff-faults`` plants each of
these faults and passes only when each is reported. The manifest records
``git rev-parse HEAD`` and whether the working tree had changes.

Clocks
------

======== ============= ============ ==========================================
port     ``func``      ``shift``    requirement
======== ============= ============ ==========================================
``clk``  1.125 GHz     100 MHz      core clock, with 27 ps setup and 8 ps
         (889 ps)      (10 ns)      hold uncertainty in the SDC
``hclk`` 400 MHz       100 MHz      AHB-Lite fabric clock, asynchronous to
         (2.5 ns)      (10 ns)      ``clk`` with no phase relation
======== ============= ============ ==========================================

Both clocks must run while their resets are asserted, because the block
resets its flops synchronously. The register port works at any ratio of the
two clocks. The core needs neither ``hclk`` nor ``hresetn``; the register
port serves accesses once ``hclk`` runs and ``hresetn`` has been applied.
``clk`` may be stopped while no producer is live; a register access made
meanwhile completes once ``clk`` runs again.

Resets
------

=========== ================= ==============================================
port        minimum length    requirement
=========== ================= ==============================================
``rst_n``   8 ``clk`` cycles  active low, asserted and released at any
            and 2 ``hclk``    time, synchronised inside the block
            cycles
``hresetn`` 2 ``hclk`` cycles active low, asserted at any time and
            (5 ns)            released on a rising ``hclk`` edge, as
                              AHB-Lite gives it
=========== ================= ==============================================

The two resets are independent, and either may be applied alone. The core
accepts a launch or a write beat from the third ``clk`` cycle after ``rst_n``
rises. The register port serves the first access after ``hresetn`` rises, and
it answers every access with ERROR while the core is in reset.

Port timing budgets
-------------------

The budgets are the external delays outside the block. They count from the
mean clock arrival at the block's registers, not from the clock pin, so a
chip clock that meets the block at its registers' mean keeps them as given.
The minimum external delay is 0 ns for every group.

=================== ============== ======== ========== ============ =========
group               prefix         clock    in and out driver       load
=================== ============== ======== ========== ============ =========
write ports 0 to 3  ``wr0_`` to    ``clk``  0.444 ns   BUFx4        10 fF
                    ``wr3_``
launch port         ``ln_``        ``clk``  0.444 ns   BUFx4        10 fF
output port         ``out_``       ``clk``  0.356 ns   BUFx4        5 fF
register port       ``ahb_``       ``hclk`` 1.25 ns    BUFx4        10 fF
=================== ============== ======== ========== ============ =========

The write ports get the most because the shader arrays are across the die,
and the output port the least because primitive setup adjoins the block.
``rst_n`` enters a synchroniser and is bounded at one core period without
clock latency. The shift-mode budgets are the shift SDC's. ``scan_en`` and
``test_mode`` must be held low in functional operation, and the functional
SDC sets them to 0.

The SDC files read ``/opt/signoff/sdc.tcl`` of the sign-off installation for
``at_mean_arrival``, which measures the registers' mean arrival once the
clock tree is built. A tool without it needs the budgets given against the
clock pin plus that mean. Read them with ``GSR_TEST_FREE`` and ``GSR_VIEWS``
unset, since the flow sets both for its own purposes.

Pins and placement
------------------

The block is 251.262 x 350.730 um (run T20i), with the four slices against
its east and west edges and a 50 um spine between them. Every pin is at the
spine's ends.

========== ======================================================== ===========
edge       pins                                                     layers
========== ======================================================== ===========
north      ``wr0_`` to ``wr3_``, ``ln_``, ``ahb_``, ``clk``,        M5 (431)
           ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,           and M7
           ``test_mode``, ``scan_in``, ``scan_out`` (752 pins)      (321)
south      ``out_`` (310 pins)                                      M5
========== ======================================================== ===========

The block should be placed with its north edge toward the shader arrays'
write buses and its south edge against primitive setup, since the port
budgets assume those flight times. Signals route on M1 to M7, and M8 and M9
carry only the power grid.

Top views
---------

The chip times each ``gsr_top`` on its own views: the LEF abstract
``gsr_top.lef`` and the Liberty views ``gsr_top_slow.lib``,
``gsr_top_fast.lib`` and ``gsr_top_typical.lib`` (library
``gsr_top_CORNER``, cell ``gsr_top``). ``make top-abstract`` writes them into
``build/gsr_top`` from the routed top (``final.odb`` and the SPEF that the
final stage extracts from it, ``final.spef``). Inside, the four slices are
their own Liberty views, so every arc that passes a slice rests on the slice's
model (section Slice timing model).

The view has these pins. Each group's budget is its maximum external delay
in the functional SDC (``flow/gsr_top/func.sdc``), counted from the mean
clock arrival at the top's own registers as in section Port timing budgets,
and the minimum is 0 for every group.

================ ======================================= ===== ===== ======== ===========
group            pins                                    dir   bits  clock    budget (ps)
================ ======================================= ===== ===== ======== ===========
write inputs     ``wrN_valid``, ``wrN_kind``,            in    644   ``clk``  444
                 ``wrN_producer``, ``wrN_key``,
                 ``wrN_data`` (N = 0 to 3)
write ready      ``wrN_ready``                           out   4     ``clk``  444
launch inputs    ``ln_valid``, ``ln_count``              in    8     ``clk``  444
launch outputs   ``ln_ready``, ``ln_producer``           out   6     ``clk``  444
output ready     ``out_ready``                           in    1     ``clk``  356
output port      ``out_valid``, ``out_producer``,        out   309   ``clk``  356
                 ``out_last``, ``out_tri_*``,
                 ``out_vtx_*``
register inputs  ``ahb_hsel``, ``ahb_haddr``,            in    49    ``hclk`` 1250
                 ``ahb_htrans``, ``ahb_hwrite``,
                 ``ahb_hsize``, ``ahb_hwdata``,
                 ``ahb_hready``, ``hresetn``
register outputs ``ahb_hrdata``, ``ahb_hreadyout``,      out   34    ``hclk`` 1250
                 ``ahb_hresp``
core reset       ``rst_n``                               in    1     ``clk``  0, and at
                                                                              most 889
                                                                              without
                                                                              clock
                                                                              latency
test inputs      ``scan_en``, ``test_mode``,             in    3     ``clk``  444
                 ``scan_in``
test output      ``scan_out``                            out   1     ``hclk`` 444
clocks           ``clk``, ``hclk``                       in    2
================ ======================================= ===== ===== ======== ===========

``rst_n`` has no hold check, and neither do the paths between ``clk`` and
``hclk``, which are bounded at one core period without clock latency.
``scan_en`` and ``test_mode`` are held at 0 in functional operation.

The views are written like the slice's, by the same script
(``flow/common/abstract.tcl``), with one OpenROAD session for each corner,
because with several corners loaded every view takes the slow clock to
output. The session reads the functional SDC with ``GSR_VIEWS`` set, which
leaves out the SDC's driving cells: OpenROAD's model writer counts a port's
driving cell into every arc, and the chip drives the pins with cells of its
own. The outputs are unloaded before the SPEF is read, so that the
clock-to-output tables count only the load that the chip puts on the pin.
The inputs are unloaded as well, because the writer adds a port's load to
the pin's capacitance, and the SDC's 5 fF on ``out_*`` also falls on the
input ``out_ready``.
The model is written at every point of the grid of clock slews (10 to
100 ps, the same slew on ``clk`` and ``hclk``) and input slews (10 to
700 ps) and merged into one view. Each setup and hold arc is a table over
the slew of its clock and of the input and carries the top's own derates,
each clock-to-output arc is a table over clock slew and load, and each
output has a second, early arc for hold (section Slice timing model gives
the reasoning). Checks and clock-to-output arcs relate to ``clk`` or
``hclk`` as the port's registers do. The Makefile exports ``GSR_TEST_FREE``
to the flow, so the views are written with ``scan_en`` and ``test_mode``
free, as the slice's are, and their arcs carry the flow's shift settings.
In func mode the chip holds both at 0.

The setup arc of ``rst_n`` needs its own treatment. Its bound of 889 ps
leaves clock latency out, while the writer's check counts the latency of
the capturing register's clock, so under the same bound the view would be
too optimistic by that latency (208 ps at SS in a first trial on a
clock-tree database of the top). The script therefore sets the setup arc of every
input whose worst setup path ends on such a bound to the bound less the
input's required time inside the top, and stops if the bound moves with the
derates, which would mean that it counts latency. With ``test_mode`` free
that required time is the one of the reset bypass of the scan modes, so
the view asks for ``rst_n`` earlier than func mode needs (240 ps at SS in
the trial below). That is on the safe side for a chip that bounds ``rst_n``
like the top's SDC.

Beside each view the session writes the mean late clock arrival of the
top's own registers from each clock pin (``gsr_top_latency_CORNER.txt``
for ``clk``, ``gsr_top_hclk_latency_CORNER.txt`` for ``hclk``), with the
slices left out, since a slice's clock pin is no register. The Liberty
view gives only the earliest and latest register, as min and max clock
tree path arcs.

``make check-abstract-top IMPL_FINAL=1`` compares the views with the top
timed alone as sign-off times it (sign-off's netlist and SPEF, the slices as
their views). Both sides run under the same functional SDC with its drivers
and loads. The view side is a one-instance design around the view with the
top's port names. For every port bit the check takes an input's required
time before its driving cell and an output's arrival, counted from the
clock's edge at its pin, so that the budgets and their reference register
cancel. Each port group of the table above is judged by its most
optimistic bit, for setup at SS and hold at FF, and fails where the view
is more than 3 ps more optimistic than the top. The test ports are left
out. The check and its planted faults are described in
``scripts/impl_checks/README.rst``.

On the routed top of run T25b with its sign-off SPEF, every one of the 17
port groups is within 3 ps: at most 2.0 ps for setup at SS (``wr3_ready``)
and 0.6 ps for hold at FF (``ln_count``), and ``rst_n``'s bound-based arc is
29.7 ps pessimistic. Both planted faults are reported (``out_ready`` 21.2 ps,
``ln_ready`` 10.3 ps).

Placing the slice
-----------------

The slice is 100.602 x 169.290 um (run S23). Its 481 signal pins are on
its west edge, on M4, each 0.24 um long on a track of the 48 nm grid (offset
12 nm). The events,
write, allocation and release requests, ``rst_n`` and the test inputs take
the north half (89.5 to 167.7 um from the slice's origin), ``clk`` is at
84.672 um, and the release stream and ``scan_out`` take the south half
(13.2 to 84.4 um).

The top places the east pair R0 and the west pair MY, so that every slice
has its pins on the spine. Each slice's origin, in x and in y, stands on the
48 nm grid of the M4 and M5 tracks, so that the slice's M4 pins lie on the
top's M4 tracks. Off that grid the router found no access point on some pins
(run T13). The run T20i placements are:

============ ============= ==================== ==============
instance     orientation   origin (um)          quarter
============ ============= ==================== ==============
``u_slice0`` MY            (0, 180.672)         north-west
``u_slice1`` R0            (150.624, 180.672)   north-east
``u_slice2`` MY            (0, 0.576)           south-west
``u_slice3`` R0            (150.624, 0.576)     south-east
============ ============= ==================== ==============

The slice blocks M1 to M6 over its whole area. The top routes over it on M7
and runs its M7 to M9 straps across it. The top's rows stop 2 um short of
every slice, and the channels between the slices and the die edges and the
10.8 um channel between the north and south pairs have no rows, so they
carry wires only.

The slice's supply pins are its M6 straps: 31 for VDD and 32 for VSS,
0.288 um wide at a 5.4 um pitch, across its whole width. Inside, they feed
M5 straps at 2.7 um and the M1 and M2 rails of the rows. The top joins them
from its M7 straps (0.544 um wide, 10.8 um pitch) with M6 to M7 vias at a
cut pitch of 0.34 x 0.08 um. The grid generator's default vias there stand
34 nm apart, under the 45 nm that the kit's deck asks for, and the deck
flags them only at sign-off.

Slice clock
-----------

The slice has one clock pin, ``clk``, on M4 in the middle of its spine edge.
Its coarse clock gate stands at the pin, and the tree behind it reaches the
registers after the insertion delays below, from the session that writes
each corner's view. The figures are those of run S23. The rebudgeted slice,
run S24e, is signed off, and its figures will replace these once its views
and latency files are written again.

========= ============ ========== ========== ============================
corner    registers'   earliest   latest     Liberty clock tree path
          mean (ps)    (ps)       (ps)       min / max (ps)
========= ============ ========== ========== ============================
SS        339.04       244.97     375.31     257.86 / 357.43
FF        195.99       142.80     221.97     150.32 / 211.40
TT        247.45       179.43     273.10     188.88 / 260.09
========= ============ ========== ========== ============================

The last column comes from S23's first views, which were written at zero
clock slew. The views are now tabled over the clock's slew at the pin
(section Slice timing model), so that column has no single value any more.

The Liberty view gives only the earliest and latest register, so the mean
is written beside it (``gsr_slice_latency_CORNER.txt``). The slice's port
budgets count from that mean. The top's trunk must therefore bring the
slice pins' arrival plus the slice's mean to the top's own registers' mean
arrival, or every slice budget moves by the difference. Until its tree is
built, the top takes the slice's mean at SS as its ideal clock latency.

The trunk runs down the spine. A buffer at the clock port drives one at the
middle of the die, and that one drives a buffer between each pair of slices
at the height of their clock pins, which clocks both slices of the pair.
The top's own tree hangs on the trunk's middle behind a chain of delay
buffers, added one at a time until its registers' mean reaches the slices'.
The tree builder puts the top's free registers and its clock gates on
separate subtrees and balances them only coarsely. Each subtree at the end
of the chain is therefore moved to the tap of the chain (its input or the
output of one of its buffers) that brings the subtree's registers nearest
the mean of every register on ``clk``. Run T22, the top on the rebudgeted
slice, gave these estimates at the tree stage (SS, placement parasitics):

==================================== ============
figure                               T22 (ps)
==================================== ============
slice clock pins                     222 to 244
slices' registers' mean              572
top's registers' mean, no chain      472
top's registers' mean, 4 buffers     582
top's registers' mean, after taps    563
==================================== ============

The taps aim at the top's own mean, which they moved 19 ps earlier, so at
this stage the top's registers come 9 ps before the slices' and every slice
budget moves by that much.

Sign-off holds the registers on port paths within 5% of the period
(44.45 ps) of the mean at every corner. The flow reports the port
registers' clock arrival against the mean on its own placement estimates
after the tree and after global route. At
T22's tree stage every port register lay between 24.0 ps before and 20.9 ps
after the mean over SS, TT and FF. On T20i's tree the same report had the
merge's ready, select and output-valid registers 90 to 96 ps and one launch
register 115 ps after the mean at SS, and T20i's sign-off measured a port
skew of 62.1 ps. The merge is now held in the south part of the spine
during global placement, between the south pair's release pins and the
channel under the north pair. T22 has no sign-off figure yet.

Slice timing model
------------------

The slice's Liberty view is written by ``flow/common/abstract.tcl`` from
the routed slice and its extracted parasitics, one session a corner.
OpenROAD's model writer takes the port slews as they are set and leaves the
SDC's derates out. The script therefore writes the model at every point of a
grid of clock slews (10, 25, 40, 60 and 100 ps) and input slews (ten points
from 10 to 700 ps) and merges the grid into one view with these arcs:

============================ ======================== =============================
arc                          table index              content
============================ ======================== =============================
setup and hold of an input   clock slew, input slew   the check inside the slice,
                                                      moved by what the derates
                                                      take from the input's
                                                      required time
clock to output, late        clock slew, output load  latest path to the pin
clock to output, early       clock slew, output load  earliest path to the pin,
                                                      marked ``sdf_cond : "early"``
min and max clock tree path  clock slew               earliest and latest
                                                      register's clock arrival
============================ ======================== =============================

The top derates the view's delay arcs with its own SDC (0.95 early and 1.05
late) but never its checks. The checks therefore carry the slice's own
derates on its data paths and tree, 5% on cells and wires and 10% on the
SRAMs, and the delay arcs carry none. The outputs are unloaded before the
parasitics are read, so the clock-to-output tables count only the load that
the top puts on the pin. With the slice SDC's 10 fF kept in the reduced nets,
the top had counted that load twice.

For hold, each output has the second, early arc. It is the late arc's tables
less the spread between the output's latest and earliest arrival at no load.
OpenSTA, and OpenROAD with it, times max paths on the late arc and min paths
on the early one, and ``sdf_cond`` only keeps the reader from merging the two
groups as duplicates. The view was not tried in other tools. A tool that
takes only the first arc times hold on the latest path, which in S23 was 10
to 16 ps later than the earliest at FF. The early arc keeps the late arc's
load tables, so the driver's slope at the earliest path's slew is not
modelled.

In run T20i the clock reached the slice pins with a slew of 34 to 36 ps at
SS, and some inputs with up to 480 ps at the end of long top wires. Slews beyond
the grid were not studied. One view session takes about 4 minutes a corner
at 3 threads.

``make check-abstract`` times the top alone on the views, as sign-off does,
and compares each group of slice ports with flat timing of both netlists.
It fails where the top alone is more than 3 ps more optimistic than flat,
for setup at SS and hold at FF. On T20i with S23's database, views written
this way came within 2.3 ps of flat, where S23's first views had been up to
107 ps optimistic (*Slice abstract against flat timing*). The views of S24e
have not been compared yet.

Slice port budgets
------------------

Each slice port's budget is the time that the top may take on its side of
the slice edge, counted from the mean clock arrival at the registers. The
first budgets were estimates from the floorplan. They were set again from
the time split of the flat runs, as *Slice port budgets* derives in its
section Rebudget, and they stand in the slice's functional SDC from run S24
on. That document and the SDC in the hand-off are the reference,
and these notes do not repeat the figures.

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS. The chip grid connects to the
top's M9 straps (1.6 um wide at a 21.6 um pitch), which come down through M8
and M7 to the spine's M5 and M6 straps and to the slices' M6 pins. The
static IR-drop limit of 3% (21 mV at 0.7 V) is shared as 1.5% in the slice
and 1.5% in the top, since the drops add, and the chip's own drop to the
M9 straps comes on top of it.

========== ========= ======== ======== ==============================
level      limit     VDD      VSS      run
========== ========= ======== ======== ==============================
slice      1.5%      0.95%    0.80%    S23, at the tag ways
top        1.5%      0.79%    0.55%    T20i, at ``u_slice1`` and
                                       ``u_slice3``
========== ========= ======== ======== ==============================

Each level is measured from ideal supplies at its own pins (the slice's M6
straps, the top's M9 straps). The two levels' worst drops add to 1.74% on
VDD.

=================================== ============ ==============================
power at TT on the workload         figure       run
=================================== ============ ==============================
whole block                         188.7 mW     T20i sign-off, each slice at
                                                 its own run's figure
one slice                           44.27 mW     S23 sign-off
one slice, rebudgeted               44.22 mW     S24e sign-off
standard cells, whole block         29.684 mW    own checks, S23 with T20f
standard cells, whole block, idle   2.204 mW     same run, 7.42% of the
                                                 workload (limit 15%)
=================================== ============ ==============================

The rest of the block's figure is the 32 SRAM macros as their models state
it, an estimate. The activity comes from a zero-delay simulation, so glitch
power is left out.

Scan
----

================ ===== ======================================================
port             dir   use
================ ===== ======================================================
``scan_en``      in    shift enable, and the test pin of every clock gate
``test_mode``    in    high in every scan mode, where it takes the core reset
                       straight from ``rst_n`` and holds the slices' coarse
                       clock gates open
``scan_in``      in    chain input
``scan_out``     out   chain output
================ ===== ======================================================

The modes are ``func`` and ``shift``, with scan shift at 100 MHz on both
clocks. The block has one chain from ``scan_in`` to ``scan_out``, through the
top's 3,509 flops and one lockup latch and the four slices' chains of 4,341
flops each (own checks on S23 and T20f). The SRAM macros are not on the
chain, and the block has no memory self-test.

Spare cells
-----------

Both levels carry spare cells for metal-only changes to release 1.x. They
stand in clusters near the logic most likely to change: in the slice the
tag store (three clusters), the release engine, the write path and the
allocator (two each); at the top the crossbar, the sequencer and the
output merge (two each) and the register block (one on its core side and one
on its fabric side). The slice holds 171 spare cells in 9 clusters (20.86 um2,
run S25) and the top 152 in 8 (18.55 um2, run T24). Neither count is part of
the cell estimates, which are counted at synthesis. A cluster sits at the centre of one
part of its unit's cells (the unit's cells are split by k-means on their
placed locations) and holds 19 cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - number
   * - inverter
     - ``INVx2``, ``INVx4``
     - 2, 1
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1, 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1, 1
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1, 1
   * - 2:1 mux (AO22 with an inverter from the cluster; the library has no
       mux cell)
     - ``AO22x1``
     - 1
   * - XOR2
     - ``XOR2x1``
     - 1
   * - scan flop
     - ``SDFHx1``
     - 2
   * - tie cells
     - ``TIELOx1`` (ties the cluster's inputs), ``TIEHIx1``
     - 1, 1

All are RVT. Every input of a cluster is on the cluster's tie net
(``spare_UNIT_N_tie``, driven by ``spare_UNIT_N_tielo``) and every output is
open. The cells are named ``spare_UNIT_N_KIND_I`` (for example
``spare_tag_2_nand2_1``), so ``get_cells spare_*`` finds them, and the flops
stand outside the scan chains, which the scan-shift check confirms (it fails if
a ``spare_*`` flop is on a chain). The combinational and tie cells carry
dont_touch in the database so that a later repair leaves them alone. The flops
do not, since a dont_touch flop stops the clock tree builder.

The spares are placed by the routed-database stage (``flow/common/route_eco.tcl``
with ``flow/LEVEL/spares.tcl``) after the timing edits: the fillers are
removed, the spares are set at their cluster centres with every other cell
locked, legalised into free sites, and only the tie nets are routed. So the
signed-off placement and wiring of the logic stay as they were.

A metal-only ECO with them follows these steps on ``final.odb``:

1. Choose the spares nearest the change (``9_spares.txt`` lists each spare
   with its master and location).
2. Disconnect the needed inputs from the cluster's tie net and connect them
   to the design's nets, and connect the spare's output to the net it is to
   drive (``odb::dbITerm`` disconnect and connect). A spare flop's clock pin
   goes to the nearest leaf net of the clock tree, and its ``SE`` and ``SI``
   stay tied unless it joins a chain.
3. ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each net
   that changed, ``global_route -end_incremental`` and ``detailed_route``.
   Base layers and placement do not change.
4. Write the GDS and rerun sign-off. Equivalence takes the changed RTL.

What the views leave out
------------------------

* The SRAMs' Liberty views are typical-only (218 ps clock to output, 50 ps
  setup). Every SDC derates them by 10% early and late at every corner, and
  every timing figure that rests on them, the slice's Liberty arcs included,
  is an estimate.
* The SRAMs have no layout in the kit. Both GDS files hold them as empty
  cells, which DRC and LVS take as black boxes.
* ASAP7 has one extraction rule set, so the three SPEF files of a level hold
  the same parasitics, and the corners differ only in their Liberty.
* The slice's Liberty is a timing model of the routed slice, written without
  input drivers, since the top drives the slice with cells of its own. Its
  tables take the input slew instead (section Slice timing model). The
  sign-off command does not compare it with the layout. The project's own
  checks do, with flat timing of both netlists and ``make check-abstract``
  against it. That comparison covers func mode at SS and FF and leaves out
  the typical corner, shift mode and the scan ports.
* The top's Liberty is a timing model of the routed top in the same way,
  with each slice as its view inside. ``make check-abstract-top`` compares
  it with the top timed alone, in func mode at SS and FF, and leaves out
  the typical corner, shift mode and the test ports.
* The netlists have no supply pins and no physical-only cells (taps and
  fillers), which only the GDS holds.

Sign-off status
---------------

The slice is signed off. Run S23 gave ``SIGNOFF PASS gsr_slice`` on the
first budgets, and run S24e, the rebudgeted slice, gives it as well (setup
+8.0 ps at SS, hold +5.5 ps at FF). The top, run T20i on S23, passes every
sign-off check but the port skew of six registers, 62.1 ps against 44.45 ps
at SS, which stays on the pending list, so the top is not signed off
(``SIGNOFF OPEN``). Flat timing of T20i with S23 missed by 1.2 ps on one
endpoint, a path from the top's input ``out_ready`` whose budget it counted
from the mean of every register, the slices' included. Flat timing now
counts the top's budgets from the top's own registers, as sign-off does.
Run T22, the top on the rebudgeted slice, has no sign-off yet, and the
hand-off of the release comes from that rebuild. The state
of each check is kept in *Sotkamo-GSR test plan*.
