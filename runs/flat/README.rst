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
against are in *Sotkamo-GSR budgets*, section Budgets. This is the baseline for the one rebudget.

What it shows (func, slow): every slice port has positive slack except ``ro_valid`` of the north
pair, -12.8 ps (u_slice0) and -31.7 ps (u_slice1), into the output merge's clock-gate enables; the
merge's RTL change of commit a636d70 removes that path from the gates, and T15 predates it. Hold:
all slice ports positive in every context. The whole-design figures: func setup -53.0 ps at SS
(g_port[2] request_oldest), func hold -5.2 ps at FF (launch queue scan inputs, as sign-off
finds), shift hold -42.9 ps at SS at the reset synchroniser from rst_n.
