# gsr_top layers: signals to M7, the grid's top straps on M8 and M9
set max_routing_layer M7
