# Global route of the repaired and legalised database in a session of its own (grt_incremental 0)
source $::env(GSR_ROOT)/flow/common/open.tcl
read_db $build/8_grt_repaired.odb
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
source $::env(GSR_ROOT)/flow/$level/settings.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$level eq "gsr_top"} { source $::env(GSR_ROOT)/flow/gsr_top/budgets.tcl }
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/8_congestion_repair.rpt -verbose

source $::env(GSR_ROOT)/flow/common/global_route_end.tcl
