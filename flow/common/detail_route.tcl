# Detailed route and fill
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/8_eco.odb
source $::env(GSR_ROOT)/flow/$level/settings.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $build/9_route_drc.rpt -output_maze $build/9_maze.log \
  -droute_end_iter $route_iterations -verbose 1
write_db $build/9_route_unfilled.odb

# Filler cells only, of both threshold flavours: decap placed after routing can break spacing to the
# wires, and a gap beside an LVT cell needs an LVT filler.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/9_route.odb
