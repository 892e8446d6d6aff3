# gsr_top layers: signals to M7, the grid's top straps on M8 and M9
set max_routing_layer M7

# timing repair margins in ps
set setup_margin 5
set hold_margin 10

# clock tree
set cts_extra {}

# global route
# The ports of the north edge crowd the horizontal layers beside them: at 0.25, 40 global-route
# overflows stayed there (run T14) while the die as a whole used 18%.
set layer_adjustment 0.15

# detailed route
# The router stops early once it has no marker. Twenty rounds left 15 markers in the spine beside the
# north-edge ports (run T15: 108 markers for rounds 15 to 17, then 18 and 15); a second router session
# on the routed database cannot go on from there (it adds M1 and M2 spacing markers, run T15), so the
# stage is given its rounds in one session.
set route_iterations 40
