# Timing ECO after global route: the level's listed cells are resized, legalised with every other cell
# locked, and their nets routed again globally; the detailed route then takes the whole netlist. A level
# without a list is passed on unchanged. (Resizing on the routed database and rerouting in place left
# 652 router markers that did not clear, M1 and M2 spacing, and stopped with DRT-1231 on an untouched
# pin: runs/slice_routing.rst, run S23.)
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/8_grt.odb
source $::env(GSR_ROOT)/flow/$level/settings.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $layer_adjustment

set list_file $::env(GSR_ROOT)/flow/$level/eco_resize.tcl
set eco_resize {}
if {[file exists $list_file]} { source $list_file }
set block [ord::get_db_block]
set db [ord::get_db]

if {[llength $eco_resize]} {
  # every name and old master must match, or the list belongs to another netlist
  foreach {name old new} $eco_resize {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "GSR ECO: no instance $name" }
    if {[[$inst getMaster] getName] ne $old} { error "GSR ECO: $name is [[$inst getMaster] getName], not $old" }
    if {[$db findMaster $new] eq "NULL"} { error "GSR ECO: no master $new" }
  }
  global_route -start_incremental
  set status {}
  foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
  set changed {}
  foreach {name old new} $eco_resize {
    set inst [$block findInst $name]
    if {![$inst swapMaster [$db findMaster $new]]} { error "GSR ECO: $name could not take $new" }
    lappend changed $name
    puts "GSR ECO: $name $old -> $new"
  }
  # only the resized cells may move
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $status $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  global_route -end_incremental
}
write_db $build/8_eco.odb
