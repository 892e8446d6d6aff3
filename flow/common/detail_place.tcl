# Detailed placement and the placed timing report
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/5_global.odb

# the tie that held scan_out low until the chain was stitched
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
if {$level eq "gsr_top"} {
  source $::env(GSR_ROOT)/flow/gsr_top/latency.tcl
  source $::env(GSR_ROOT)/flow/gsr_top/budgets.tcl
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

detailed_placement
optimize_mirroring

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup -max_passes 20
global_connect
detailed_placement
check_placement -verbose

write_db $build/6_placed.odb

# timing at placement, ideal clocks
# Setup is worst at the slow corner and hold at the fast one, so the summary lines need no corner.
estimate_parasitics -placement

set report $build/6_placed_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report

# cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $report a]
puts $summary [format "cells %d (taps and endcaps apart), cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cells $cell_area $macro_area $core_area]
puts $summary "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $summary
report_checks -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes slow -path_delay max -from [all_inputs] -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -to [all_outputs] -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
