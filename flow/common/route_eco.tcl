# Timing ECO on the routed database, from the level's list (flow/LEVEL/eco_route.tcl). A swap from
# RVT to LVT keeps the cell's footprint and pins and changes no wire. Hold buffers, repeaters and
# resized cells are placed with every other cell locked, register clock pins may move to another net of their tree,
# and only the nets whose pins changed lose their wires and are routed again. A level without a list
# is passed on unchanged.
set list_file $::env(GSR_ROOT)/flow/$::env(GSR_LEVEL)/eco_route.tcl
set spare_file $::env(GSR_ROOT)/flow/$::env(GSR_LEVEL)/spares.tcl
if {![file exists $list_file] && ![file exists $spare_file]} {
  set build $::env(GSR_ROOT)/build/$::env(GSR_LEVEL)
  file copy -force $build/9_route.odb $build/9_eco_route.odb
  exit 0
}

source $::env(GSR_ROOT)/flow/common/open.tcl
read_db $build/9_route.odb
source $::env(GSR_ROOT)/flow/$level/settings.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $layer_adjustment

set eco_route {}
if {[file exists $list_file]} { source $list_file }
set spare_units {}
if {[file exists $spare_file]} {
  source $spare_file
  source $::env(GSR_ROOT)/flow/common/spares.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every name and master must match, or the list belongs to another netlist
foreach item $eco_route {
  lassign $item kind name master new
  switch $kind {
    hold {
      if {[$block findITerm $name] eq "NULL"} { error "GSR ECO: no pin $name" }
      if {[$db findMaster $master] eq "NULL"} { error "GSR ECO: no master $master" }
    }
    resize - swap {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "GSR ECO: no instance $name" }
      if {[[$inst getMaster] getName] ne $master} { error "GSR ECO: $name is [[$inst getMaster] getName], not $master" }
      if {[$db findMaster $new] eq "NULL"} { error "GSR ECO: no master $new" }
      # a swap keeps the footprint and pins, so no wire changes
      if {$kind eq "swap" && [string map {_ASAP7_75t_R _ASAP7_75t_L} $master] ne $new} {
        error "GSR ECO: $master to $new is no threshold swap"
      }
    }
    repeater {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} { error "GSR ECO: no output pin $name" }
      if {[$db findMaster $master] eq "NULL"} { error "GSR ECO: no master $master" }
    }
    clock {
      if {[$block findITerm $name] eq "NULL"} { error "GSR ECO: no pin $name" }
      set net [$block findNet $master]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { error "GSR ECO: no clock net $master" }
    }
    default { error "GSR ECO: unknown edit $kind" }
  }
}

# threshold swaps
set placed_edits {}
foreach item $eco_route {
  lassign $item kind name master new
  if {$kind eq "swap"} {
    set inst [$block findInst $name]
    if {![$inst swapMaster [$db findMaster $new]]} { error "GSR ECO: $name could not take $new" }
    puts "GSR ECO: $name $master -> $new"
  } else {
    lappend placed_edits $item
  }
}
set eco_route $placed_edits

if {[llength $eco_route] || [llength $spare_units]} {
  remove_fillers
  global_route -start_incremental
  set status {}
  foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }

  # edits
  set changed {}
  set touched {}
  set count 0
  foreach item $eco_route {
    lassign $item kind name master new
    if {$kind eq "clock"} {
      # a register's clock pin moves to another net of its tree
      set iterm [$block findITerm $name]
      lappend touched [[$iterm getNet] getName] $master
      $iterm disconnect
      $iterm connect [$block findNet $master]
      puts "GSR ECO: $name on $master"
      continue
    }
    if {$kind eq "repeater"} {
      # a buffer halfway between a driver and the centre of its loads, which it then drives
      set iterm [$block findITerm $name]
      set net [$iterm getNet]
      lappend touched [$net getName]
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] - lx ly
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
        lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      lassign [$iterm getAvgXY] - dx dy
      set x [expr {($dx + $sum_x / [llength $loads]) / 2.0 / $dbu}]
      set y [expr {($dy + $sum_y / [llength $loads]) / 2.0 / $dbu}]
      set made [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
        -buffer_name eco_repeater_$count -net_name eco_repeater_${count}_net]
      if {$made eq ""} { error "GSR ECO: no repeater placed on $name" }
      lappend changed [[sta::sta_to_db_inst $made] getName]
      incr count
      puts [format "GSR ECO: %s repeats %s at %.1f %.1f um for %d loads" $master $name $x $y [llength $loads]]
      continue
    }
    if {$kind eq "hold"} {
      set iterm [$block findITerm $name]
      lappend touched [[$iterm getNet] getName]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # the buffer and its net get a number appended to the names given
      set made [insert_buffer -buffer_cell $master -load_pins [sta::find_pin $name] -location [list $x $y] \
        -buffer_name eco_hold_$count -net_name eco_hold_${count}_net]
      if {$made eq ""} { error "GSR ECO: no buffer placed at $name" }
      lappend changed [[sta::sta_to_db_inst $made] getName]
      lappend touched [[$iterm getNet] getName]
      incr count
      puts "GSR ECO: $master ahead of $name"
    } else {
      set inst [$block findInst $name]
      if {![$inst swapMaster [$db findMaster $new]]} { error "GSR ECO: $name could not take $new" }
      lappend changed $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      puts "GSR ECO: $name $master -> $new"
    }
  }

  # spare cells take free sites near their units, after the edits
  if {[llength $spare_units]} {
    set spares [spare_clusters $spare_units]
    set changed [concat $changed $spares]
    foreach net [$block getNets] {
      if {[string match spare_*_tie [$net getName]]} { lappend touched [$net getName] }
    }
  }

  # only the changed cells may move
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # nets whose pins changed or moved are routed again
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "GSR ECO: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "GSR ECO: [llength $changed] cells changed, [llength [lsort -unique $touched]] nets to route again"

  # A second router session reads the tree's double-spacing rules against the routed clock wires and
  # marks them at the rails and pins on M1 and M2 (run T16: 354 markers, 114 of the 121 nets with a
  # rule, none cleared in the next round). The rules go; the wires keep their spacing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  global_route -end_incremental

  # The router can stop on a pin of an untouched net that has no access point beside a new cell
  # (DRT-1231, run T25, even with that net's wires destroyed). The nets of every cell within 3 um of
  # the pin lose their wires and the route starts again; if that fails too, every signal net loses
  # its wires and is routed again on its global-route guides.
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/9_eco_route_drc.rpt -drc_report_iter_step 1 \
                         -droute_end_iter $route_iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {[incr attempt] > 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]
        || [$block findITerm $pin] eq "NULL"} {
      error $message
    }
    set nets {}
    if {$attempt == 1} {
      lassign [[[$block findITerm $pin] getInst] getLocation] x y
      set reach [expr {3 * $dbu}]
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] ix iy
        if {abs($ix - $x) > $reach || abs($iy - $y) > $reach} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
      }
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::info GSR 1 "ECO route attempt [expr {$attempt + 1}]: $pin had no access point, [dict size $nets] nets routed again"
  }

  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
  global_connect
  check_placement -verbose
}
if {[llength $spare_units]} {
  spare_hold
  set summary [open $build/9_spares.txt w]
  puts $summary [spare_summary]
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    lassign [[$block findInst $inst] getLocation] x y
    puts $summary [format "%s %s %.3f %.3f" $inst [[[$block findInst $inst] getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $summary
  puts "GSR: [spare_summary]"
}
write_db $build/9_eco_route.odb
