# Routed-database ECO list of gsr_top. The five rounds of run T20 (T20e to T20i) named cells of
# T20's netlist; the top rebuilt on the rebudgeted slice starts with an empty list, and its rounds
# are written here by scripts/eco_list.py.
set eco_route {}
