# Final database, netlist, DEF, SPEF and the routed timing report
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/9_eco_route.odb

# A net that bears a port's name but is not the port's net is written by write_verilog as that port,
# which then has two drivers and a loop through its output buffer. buffer_ports leaves such a net on
# the driver side of an output that also feeds logic inside (run T15: ln_producer[4], found by
# sign-off's structure, equiv and rtl checks). Such nets are renamed; the layout does not change.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set new "${name}_inside"
  set k 0
  while {[$block findNet $new] ne "NULL" || [$block findBTerm $new] ne "NULL"} { set new "${name}_inside[incr k]" }
  $net rename $new
  puts "GSR: net $name is not its port's net: renamed $new"
}

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# one extraction rule set, so the same parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# The constraints follow extraction, so that the port budgets take the routed clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
write_sdc $build/final.sdc
set_propagated_clock [all_clocks]

# routed timing
set report $build/final_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
set summary [open $report a]
puts $summary "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $summary
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
