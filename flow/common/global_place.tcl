# Global placement, scan stitching by location and electrical repair
source $::env(GSR_ROOT)/flow/common/open.tcl
source $::env(GSR_ROOT)/scripts/scan.tcl

read_db $build/4_scan.odb
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
if {$level eq "gsr_top"} {
  source $::env(GSR_ROOT)/flow/gsr_top/latency.tcl
  source $::env(GSR_ROOT)/flow/gsr_top/budgets.tcl
}
source $::env(GSR_ROOT)/flow/$level/settings.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# cells that the repair steps must not use
# The ASAP7 platform bars its weakest cells, and the scan flops and clock gates are placed only by the
# scan swap and the RTL. DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# target density: a level's settings may set place_density (default 0.60)
if {![info exists place_density]} { set place_density 0.60 }
set regions $::env(GSR_ROOT)/flow/$level/merge_region.tcl
if {[file exists $regions]} { source $regions }
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# chain
# The synthesized netlist names each synchroniser's module after its instance, and its first flop is
# 'stage'. None of them may end the chain. The slice's chain runs from scan_in; the top's continues
# the slices' chain from u_slice3, over the core clock's flops and then the fabric clock's.
set netlist [open $build/1_synth.v]
set first_stages {}
foreach {- path} [regexp -all -inline {module \\gsr_sync\$\S+?\.(\S+) \(} [read $netlist]] {
  lappend first_stages "[string map {. /} $path]/stage\$_DFF_P_"
}
close $netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$level eq "gsr_top"} {
  set source [[[$block findInst u_slice3] findITerm scan_out] getNet]
  set start_y [expr {([[[$block findInst u_slice3] getBBox] yMin] + [[[$block findInst u_slice3] getBBox] yMax]) / 2.0 / $dbu}]
  set groups {}
  foreach clock {clk hclk} {
    set names {}
    foreach register [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
    lappend groups $names
  }
} else {
  set source [[$block findBTerm scan_in] getNet]
  set pin [lindex [[$block findBTerm scan_in] getBPins] 0]
  set start_y [expr {[[lindex [$pin getBoxes] 0] yMin] / double($dbu)}]
  set groups {}
}
set chain [scan_stitch $source scan_out $start_y 5.0 $groups $first_stages]
puts "GSR: scan chain of [llength $chain] flops, [llength $first_stages] synchroniser first stages kept off its end"
set report [open $build/5_scan_chain.txt w]
puts $report [join $chain \n]
close $report

# Every port gets a buffer of its own, as a hardened block's ports need for sign-off.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

write_db $build/5_global.odb
