# Global route, repair on its parasitics, and antenna check
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
source $::env(GSR_ROOT)/flow/$level/settings.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$level eq "gsr_top"} { source $::env(GSR_ROOT)/flow/gsr_top/budgets.tcl }
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# layers and capacity
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $layer_adjustment

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/8_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
# a level's settings may set slew_margin (percent, default 0) for the routed wires to come
if {![info exists slew_margin]} { set slew_margin 0 }
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_passes 20
# Hold repair stops at its buffer limit (RSZ-0060) on a tree that misses its balance by far; the
# stage then goes on with the misses that remain, which the report lists. A level may free delay
# cells for it (hold_cells), after the other repairs, which would take them as plain buffers.
if {[info exists hold_cells]} { unset_dont_use [get_lib_cells $hold_cells] }
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "GSR: hold repair stopped: $message"
}
# The repairs' cells are legalised and their nets routed again. A level may set grt_incremental 0:
# the incremental route after the repair ran for an hour without output on the top (runs T17, T18),
# so the top routes the whole netlist again instead, in a session of its own; on T18 that route ended
# with 31 overflows and GRT-0116 (runs/top_back_end.rst).
if {![info exists grt_incremental]} { set grt_incremental 1 }
if {$grt_incremental} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/8_congestion_repair.rpt
} else {
  # A second global_route in the session stopped at once with GRT-0116 (run T18), with or without
  # clearing the first route's guides, so the legalised database is routed in a session of its own
  # (flow/common/global_route_again.tcl), which ends the stage.
  detailed_placement
  write_db $build/8_grt_repaired.odb
  exec openroad -no_init -threads $::env(THREADS) -exit $::env(GSR_ROOT)/flow/common/global_route_again.tcl >@ stdout 2>@ stderr
  exit 0
}

source $::env(GSR_ROOT)/flow/common/global_route_end.tcl
