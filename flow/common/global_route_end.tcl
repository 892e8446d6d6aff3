# End of the global route stage: antenna check, supplies, the database and the timing report
# ASAP7's technology LEF has no antenna rules, so this reports nothing to repair; it runs so that a
# rule would show.
check_antennas -report_file $build/8_antenna.rpt

global_connect
write_db $build/8_grt.odb

# report
estimate_parasitics -global_routing
set report $build/8_grt_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
set summary [open $report a]
puts $summary "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $summary
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
