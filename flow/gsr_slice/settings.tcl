# gsr_slice layers: signals and supplies end on M6, where the top joins them
set max_routing_layer M6
