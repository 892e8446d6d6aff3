Slice port budgets
==================

The slice is hardened once and placed four times, so one constraint set has to hold in every
place. Each port's budget is the time that the top takes on its side of the slice edge, counted
from the mean clock arrival at the registers. It is set for the worse of the north and the south
pair at that port, since the two pairs sit at different distances from the spine's ends. The
budgets are in the slice's functional constraints (``flow/gsr_slice/func.sdc``) and in the
slice's ``[[timing.port]]`` entries. The first budgets below were estimates from the floorplan.
They were set once more from the flat runs (section Rebudget), and those are the budgets in force.

Geometry
--------

The figures come from the floorplan of the slice and the top. The slice is about 105 um wide and
170 um tall, with its pins on the edge that faces the spine: the write, allocation and release
request pins and the events in the north half, the release stream in the south half and ``clk``
at the middle. The top places the four slices around a 50 um spine with a 10.8 um channel between
the north and the south pair, so it is about 261 um wide and 351 um tall. In the spine, the port
input stage, the crossbar, the launch allocator and the register block are at the north end, the
sequencer is in the middle and the output merge is at the south end. Mirroring the west pair
about the spine keeps every pin at its height, so a port's worst flight is the same on both
sides.

The flight is the Manhattan distance from the top's register to the farthest pin of the group.
A repeated wire on M5 and M6 (19.3 and 11.9 ohm/um, 0.17 fF/um in the platform's RC) with a
BUFx4 about every 60 um takes about 0.6 ps/um at the slow corner with the 5% derate. A scan flop
(SDFH) launches in about 100 ps and needs about 40 ps of setup. A further 30 ps is allowed for
the spread of clock arrival between the top's registers and the slice's, which is the skew that
sign-off allows at port registers.

First budgets
-------------

The period is 889 ps with 27 ps of setup uncertainty, so 862 ps are split across the edge. All
ports are registered on the top's side except where noted.

=================== ================================ ========= ======== ======== ============
port group          top side                         worst     flight   top side slice
                                                     pair      (um)     (ps)     budget (ps)
=================== ================================ ========= ======== ======== ============
``wb_``, ``al_`` in crossbar and launch registers    south     270      292      300 in
                    at the north end
``rl_`` in          sequencer register, middle       either    115      199      200 in
``ro_ready`` in     merge ready register, south end  north     270      292      300 in
``rst_n`` in        reset synchroniser output,       south     270      292      300 in
                    north end
``ro_`` out         merge select (70 ps) into its    north     270      302      300 out
                    register, south end
``st_`` out         event register in the register   south     190      184      200 out
                    block, north end
``scan_en``,        test ports at the north edge     south     270      292      300 in
``test_mode``,
``scan_in`` in
``scan_out`` out    next slice's chain or the top's  south     270      232      300 out
=================== ================================ ========= ======== ======== ============

An input budget is the launch (100 ps), the flight and the 30 ps of clock spread. An output
budget is the flight, any logic on the top's side, the setup (40 ps) and the same 30 ps. Each
leaves the slice more than 560 ps, which its own input and output stages need far less of,
because every slice output comes from a register.

The vertex key's set bits ``wb_key[5:0]`` go through the address select straight to the four
tag ways, which sample them at the same edge as a register would. We estimated that path at
about 150 ps inside the slice. The flat runs showed that this estimate was wrong, because the key
also feeds the tag compare of the "near" owner registers and the tag set clock gates (see below).

Rebudget
--------

The budgets were set once more from the flat runs, which time both levels' netlists with each
slice copy's own parasitics. The baseline is the first flat run, top run T15 with slice run S23
(``runs/flat/T15_S23_ports.tsv``). To see where each port's time goes we used the later run
T20i with S23, whose top had met its own sign-off after five ECO rounds. For each slice port its
split table (``runs/flat/T20i_S23_split_func_slow.tsv``) gives the arrival and the required time
at the pin, counted from that slice's own mean register clock arrival, so the top's share and the
slice's share of the 862 ps add up to the period less the setup uncertainty less the flat slack.

The table below is the state before the rebudget. The four context columns are T15's worst flat
setup slack at SS through the port, "slice alone" is S23's worst slack at SS against the first
budgets (``scripts/impl_checks/slice_ports.tcl`` on S23's final database and parasitics), and the
last two columns are the largest top and slice shares over the four contexts in T20i. The tables
come from ``scripts/budget_tables.py`` on the committed files in ``runs/budgets`` and ``runs/flat``.

.. include:: ../runs/budgets/before.rst

Three things stand out. First, the slice's inputs into logic and clock-gate enables
(``wb_key``, ``wb_kind``, ``wb_valid``, ``al_valid``, ``ro_ready``) take 550 to 570 ps inside the
slice, not the 150 ps we estimated. ``wb_key`` goes through four levels of fanout buffers into the
near-owner compare (about 490 ps at SS), and the enables are needed at the clock gates, which are
clocked up to 230 ps ahead of the registers' mean. These paths stopped exactly at the budget, since
the slice's repair has no reason to go further. Second, the top spends more than its budget on the
requests from the middle of the spine (``rl_context`` 479 ps against 200, ``rst_n`` 438 against 300),
where the slice had 400 ps to spare. Third, the release stream from the north pair takes 530 to
590 ps on the top's side, because the merge lies at the south end, and the slice spends 250 to
270 ps before its pins although every one of these outputs comes from a register.

The new budgets move time to the side that needs it. Most of them leave the top at least 40 ps
over its worst T20i share. The exceptions are ``ro_ready``, which stays at 300 ps (29 ps over), and
the release stream (10 ps over ``ro_vtx_slot``, see below). The most they ask of the slice is on
``wb_key``, which had 25 ps of slack at 300 ps in S23 and so needs 55 ps more at 380 ps.

=============================================== ============ ============ ===========================
ports                                           first budget new budget   reason
=============================================== ============ ============ ===========================
``wb_key``, ``wb_kind``, ``wb_valid``           300 in       380 in       top 319 ps to the south pair
``wb_data``, ``wb_context``, ``al_count``,      300 in       420 in       top 378 ps, slice 290 ps
``al_context``
``al_valid``                                    300 in       300 in       root gate enable, top 245 ps
``rl_valid``                                    200 in       380 in       top 298 ps
``rl_context``                                  200 in       540 in       top 479 ps, slice 259 ps
``ro_ready``                                    300 in       300 in       top 271 ps, slice 563 ps
``rst_n``                                       300 in       520 in       top 438 ps, slice 214 ps
``ro_`` outputs                                 300 out      600 out      top 530 to 590 ps
``st_`` outputs                                 200 out      260 out      top 218 ps
test ports                                      300          300          shift mode binds
=============================================== ============ ============ ===========================

For the release stream the new budget is less than T20i's worst top share for ``ro_vtx_slot``
(590 ps). That top held its merge registers' clock late and spread the merge along the spine; the
top's placement now holds the merge in the south part of the spine (``flow/gsr_top/merge_region.tcl``),
which shortens those paths.

Hold
----

Every input has a minimum delay of 20 ps, the fastest launch on the top's side at the fast
corner with no flight, and every output a minimum of 0 ps. The top's flat timing checks both.

After the rebudget
------------------

The slice was rebuilt once on the new budgets (run S24, and S24e after its routed-database ECO) and
the top on its views (run T23, and T23g after three ECO rounds). The table below is the same
measurement as the one before: the flat run of T23g with S24e at SS (``runs/flat/T23g_S24e_ports.tsv``),
S24e alone against the new budgets (``runs/budgets/S24e_slice_ports_slow.tsv``) and the two shares
from T23g's split table (``runs/flat/T23g_S24e_split_func_slow.tsv``).

.. include:: ../runs/budgets/after.rst

Every slice port is positive in all four contexts, setup at SS and hold at FF, and so is the flat
run as a whole in both modes (func setup +7.4 ps at SS, hold +0.9 ps at FF). The slice meets each
new budget on its own, the smallest margin +14.4 ps at ``ro_last``. The write and allocation inputs
into the south pair gained the most: ``wb_key`` went from +4.3 ps (T15) to +71.5 ps in its worst
context.

The release stream was the one group where the top took more than its budget. From the north
pair the top used 605 to 648 ps against 600 ps, and the flat run still passed (+16.7 ps at
``u_slice1``'s ``ro_valid``) only because the slice hands its outputs over about 50 ps before its
budget asks. That is a broken contract, not a margin: a slice rebuilt to the letter of its ``ro_``
budget would fail flat timing at the top. The next section shows how release 1.1 fixed it.

The top's share
---------------

The top's share of a slice port is what it spends of that port's budget in one context, read from
flat timing's split table (``scripts/impl_checks/flat_timing.tcl``) against each slice's own mean
register clock. For setup at SS it is an input's arrival at the slice pin, or for an output the
period less the setup uncertainty less the required time at the pin; it must not exceed the max
input or output delay. For hold at FF it is an input's earliest arrival, which must be at least the
20 ps minimum input delay, or for an output 8 ps (the hold uncertainty that the slice's own check
already counts) less the hold requirement at the pin, which must be at least the 0 ps minimum
output delay. ``make check-budget-share`` fails on any port in any context outside its budget, and
``make check-budget-share-fault`` shows that it fails on T23g's table.

Before the fix, T23g with S24e at SS (``runs/budgets/share_before_setup.rst``; no hold table was
written then):

.. include:: ../runs/budgets/share_before_setup.rst

We found three causes, all on the top's side. The enable of the output register's clock gate took
``|ro_valid``, and that gate is clocked ahead of the registers it gates. The merge box held the
select and output registers 150 to 200 um from the north pair's release pins. And the top's flow
repaired its paths against the slice's views, which carry the slice's real, earlier hand-over, so
nothing held the top to the budget. Release 1.1 takes the enable from the merge's registered
``ro_ready``, holds the merge between the two pairs' release pins, and sets every functional budget
of the slice's constraints at the slice pins as constraints of the top's placement, tree and
global-route stages (``flow/gsr_top/budgets.tcl``). Sign-off and flat timing still time the
slices by their views. No budget moved.

After the fix and two ECO rounds, run T24f with S25 (``runs/budgets/share_T24f_S25.tsv``), setup
at SS:

.. include:: ../runs/budgets/share_T24f_setup.rst

The north pair's release stream was within its budget in both contexts (558 to 587 ps), and every
hold share was within its minimum (``runs/budgets/share_T24f_hold.rst``). Nine setup shares were
not. ``u_slice2``'s ``ro_valid`` took 623.9 ps: its path to the merge's ``ro_ready[0]`` carried two
HB4xp67 delay cells (181 and 133 ps at SS) from the global-route hold repair. The ``st_`` outputs
took up to 314.7 ps of 260 (``u_slice1``'s ``st_drop``): the flow's hold repair had put an HB4xp67
(about 120 ps at SS) in front of each event register for the ``st_`` budget's hold, and the first
ECO round had added an HB2xp67 (70 to 83 ps) at ``u_slice1``'s. The hold table showed 28 to 65 ps
of hold share to spare on those paths at FF, so the delay was more than the hold budget needed.

The third ECO round (run T24g) takes that spare time back: the round-1 cells at ``u_slice1``'s
event registers are left out, ``u_slice0``'s three HB4xp67 and the two on ``u_slice2``'s
``ro_valid`` path go one size smaller, and the buffer on ``u_slice3``'s ``st_evict`` is upsized
(``scripts/eco_list.py``, run T24). With T24g and S25 (``runs/budgets/share_T24g_S25.tsv``) every
share is within its budget, setup at SS:

.. include:: ../runs/budgets/share_after_setup.rst

and hold at FF:

.. include:: ../runs/budgets/share_after_hold.rst

The tightest are ``u_slice0``'s ``st_drop`` at 259.6 ps of 260 and, for hold, ``u_slice1``'s
``st_drop`` with 14.7 ps to spare. The event registers were clocked 130 to 150 ps after the mean
on the tree stage's estimate, which is why the flow's hold repair put delay there at all. Clocking
them at the mean would give both budgets room. That is left for a later release.

The top of release 1.2 was laid out anew (run T25) and brought the same two causes back. After
its first ECO round (T25a with S26, ``runs/flat/T25a_S26_budget_share.txt``) 13 setup shares were
over: ``ro_valid`` of all four slices and ``ro_last`` of the north pair up to 628.9 ps, through
the merge's NAND2x1 on the release-count path and two HB4xp67 cells, and six ``st_`` shares up to
302.4 ps through the flow's HB4xp67 cells at the event registers. The second round makes those
cells smaller within each hold share's margin and strengthens the release-count path
(``runs/eco/T25a_round2_edits.txt``). With T25b and S26 (``runs/flat/T25b_S26_budget_share.txt``)
all 200 shares are within budget: the release stream takes at most 584.3 ps of 600, the ``st_``
outputs at most 258.5 ps of 260 (``u_slice1``'s ``st_store``), and the tightest hold share has
7.7 ps to spare.
