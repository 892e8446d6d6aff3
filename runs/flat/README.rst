Flat timing baseline
====================

``T15_S23_ports.tsv`` and ``T15_S23_flat_timing.txt`` are generated files, copied from
``build/checks_impl/flat_ports.tsv`` and ``build/checks_impl/flat_timing.txt`` as written by
``make check-flat-timing IMPL_FINAL=1 IMPL_TOP_OUT=build/signoff_t15b`` (scripts/impl_checks/flat_timing.tcl):
the top of run T15 (final netlist and SPEF from its sign-off run with the port net renamed) with the
four copies of slice run S23 (sign-off's netlist and SPEF of each corner, read by ``read_spef -path``),
func and shift modes, slow and fast corners, at commit 398dfd7.

Each row is one slice port in one of the four slice contexts: the worst setup and hold slack in ps
of the paths that pass that port in the flat design. The port budgets that these slacks are read
against are in *Slice port budgets*, section First budgets. This is the baseline for the one rebudget.

What it shows (func, slow): every slice port has positive slack except ``ro_valid`` of the north
pair, -12.8 ps (u_slice0) and -31.7 ps (u_slice1), into the output merge's clock-gate enables; the
merge's RTL change of commit a636d70 removes that path from the gates, and T15 predates it. Hold:
all slice ports positive in every context. The whole-design figures: func setup -53.0 ps at SS
(g_port[2] request_oldest), func hold -5.2 ps at FF (launch queue scan inputs, as sign-off
finds), shift hold -42.9 ps at SS at the reset synchroniser from rst_n.

Run T20f
--------

``T20f_S23_ports.tsv`` and ``T20f_S23_flat_timing.txt`` are generated the same way by
``make own-checks IMPL_FINAL=1`` on the top of run T20f (its sign-off run's netlist and SPEF) and
the four copies of slice run S23, at commit a43b6a5 with the RTL of commit a636d70.

What it shows (func, slow): one slice port is negative, ``wb_key`` of ``u_slice3`` at -27.2 ps,
into the slice's tag store (T15: +4.3 ps at ``u_slice2``'s ``wb_key``, and +30.9 ps at
``u_slice3``'s). ``ro_valid`` of the north pair, the baseline's two negative ports, is positive now,
since the merge's gates no longer wait for the take (commit a636d70) and the round-1 ECO swapped
that path to LVT. The whole design: func setup -27.2 ps at SS on that path, func hold +36.6 ps at
SS and +4.3 ps at FF, shift met at both corners. The top alone passes setup in sign-off (+3.0
ps), which times the slice by its Liberty view, while the flat run reads the slice's own netlist
and wires; why the two differ on this path by some 30 ps was not examined in this pass, and the
rebudget has not been made.

Runs T20g to T20i
-----------------

``T20i_S23_ports.tsv`` and ``T20i_S23_flat_timing.txt`` come from ``make check-flat-timing
IMPL_FINAL=1`` on run T20i (the top after five ECO rounds) with S23. Every slice port is positive
in every context, mode and corner. The whole design misses func setup at SS on one endpoint by
1.2 ps, the output merge's clock-gate enable (``u_merge/u_out_gate``). Hold is met (+36.6 ps at SS,
+4.3 ps at FF inside a slice), and shift mode passes at both corners. On the way: T20g (round 3,
the ``wb_key`` drivers) cleared the ``wb_key`` miss and left -21.7 ps on the write ports' input
paths; T20h (round 4) left -9.3 ps at the reset synchroniser from ``rst_n`` and -1.2 and -0.1 ps at
the merge; T20i (round 5) cleared the synchroniser and ``ro_ready[3]``, while the enable, with a
stronger buffer and OR5 on its path, stayed at -1.2 ps in the flat run.

The enable's miss starts at the top's input ``out_ready``, not at a slice. Through ``u_slice1``'s
``ro_valid`` the same enable has +45.4 ps flat. The top alone, timed on the slices' views, has
+23.3 ps on the endpoint (+22.9 ps in sign-off), and the 24.5 ps between that and the flat -1.2 ps
is the reference of the top's port budgets. This run read the top's constraints with all 20,906
registers of the flat design in the mean clock arrival, the slices' included, and the budgets
counted from 571.6 ps at SS. Sign-off of the top sees only the top's own 3,510 registers and
counts from 547.0 ps. A trial copy of flat_timing.tcl that hid the slices' registers while it read
the constraints gave func setup at SS +3.9 ps, inside ``u_slice0``'s ring gates, with every slice
port row unchanged (*Slice abstract against flat timing*, section The gate enable). From commit
3d64953 on, flat_timing.tcl does the same, so the top's budgets count from the top's own
registers. The T20i files here were written before that change and are kept as they came out.

Split table
-----------

``T20i_S23_split_func_slow.tsv`` is a generated file, written by flat_timing.tcl with
``GSR_SPLIT_TABLE`` set (check-flat-timing gathers the sessions' tables as
``build/checks_impl/flat_split.tsv``) in a func session at SS on T20i with S23, before commit
3d64953. Its port rows and its setup line (-1.2 ps) are the same as those of the func SS session
above, so it still counted the top's budgets from every register. Only this session's table is
kept.

Each row is one slice port in one context, the worst bit for setup. ``mean_clock_ps`` is that
slice's mean register clock arrival, and ``arrival_ps`` and ``required_ps`` are counted from it at
``pin``, the leaf pin next to the slice's hierarchical pin on the worst path (the first cell input
inside the slice for an input, the output buffer's output for an output). An input's arrival
therefore includes the stretch of its net inside the slice. The top's share of an input is its
arrival, and the slice's share is 862 ps (the period less the setup uncertainty) less the required
time. For an output the two sides swap. With the slack the shares add to 862 ps. For example
``ro_ready`` of ``u_slice0`` arrives 271.2 ps after that slice's mean of 584.5 ps and is needed by
303.4 ps, so the top took 271.2 ps, the slice needs 558.6 ps and 32.2 ps are left.
*Slice port budgets*, section Rebudget, takes the top's and the slice's shares from this table.
