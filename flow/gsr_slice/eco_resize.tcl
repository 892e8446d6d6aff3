# Timing ECO list of the routed slice: instance, its master in the routed database, the master it gets.
# flow/common/eco.tcl stops if a name or master differs, since the names hold only for one netlist.
# Run S23's five resizes on the wb_key paths (runs/slice_routing.rst) belonged to the netlist of the
# budgets before the rebudget, so the list starts empty for the rebuilt slice.
set eco_resize {}
