# Clock tree, SRAM clock pins on the register tree, and timing repair with propagated clocks
source $::env(GSR_ROOT)/flow/common/open.tcl
source $::env(GSR_ROOT)/flow/common/clock.tcl

read_db $build/6_placed.odb
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
source $::env(GSR_ROOT)/flow/$level/settings.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# clock wires
# Clock nets route on M4 to the level's top layer, and the tree is estimated with M5's resistance
# (19 mohm a square), not the platform's 51 mohm average, which would ask for twice the buffers.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, clocked well before the registers that
# feed them. Their clock pins are taken off for the build and joined to the nearest leaf afterwards.
set srams [sram_clock_pins_detach]
if {$level eq "gsr_top"} {
  set slices [slice_clock_pins_detach]
}

# LVT buffers take about a fifth off the insertion delay, which every clock gate's enable and every
# port budget pays for.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable {*}$cts_extra

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sram_clock_pins_attach $srams
delay_chains_trim
if {$level eq "gsr_top"} {
  # the slices' registers' mean clock arrival from their pin, written with the slow view
  set file [open $::env(GSR_ROOT)/build/gsr_slice/gsr_slice_latency_slow.txt]
  set slice_latency [string trim [read $file]]
  close $file
  top_clock_trunk $slices $slice_latency
}

# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
set_propagated_clock [all_clocks]
if {$level eq "gsr_top"} { source $::env(GSR_ROOT)/flow/gsr_top/budgets.tcl }
estimate_parasitics -placement
repair_clock_nets
detailed_placement
write_db $build/7_cts_tree.odb

# repair with the tree's latency
# The hold margin covers the 4 to 6 ps by which flat timing reads hold inside a block worse than the
# block alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 20
# Hold repair stops at its buffer limit (RSZ-0060) on a tree that misses its balance by far; the
# stage then goes on with the misses that remain, which the report lists. A level's settings may
# leave hold to the global-route stage (cts_hold_repair 0).
if {![info exists cts_hold_repair]} { set cts_hold_repair 1 }
if {$cts_hold_repair} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "GSR: hold repair stopped: $message"
  }
} else {
  puts "GSR: no hold repair at this stage (cts_hold_repair 0)"
}
detailed_placement
global_connect
check_placement -verbose

write_db $build/7_cts.odb

# clock tree and timing report
estimate_parasitics -placement
set report $build/7_cts_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
set summary [open $report a]
puts $summary "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $summary
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
