# Floorplan and scan check of a placed level (GSR_LEVEL, GSR_CHECK_DB); exits non-zero on a failed item

set root $::env(GSR_ROOT)
set level $::env(GSR_LEVEL)
set build $root/build/$level
set placed [expr {[info exists ::env(GSR_CHECK_DB)] ? $::env(GSR_CHECK_DB) : "$build/6_placed.odb"}]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
if {$level eq "gsr_top"} { read_lef $root/build/gsr_slice/gsr_slice.lef }
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# limits
set limits [open $root/signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer = "(M\d)"} $text -> top_layer
regexp {\ntop_supply_layer = "(M\d)"} $text -> top_supply_layer

# routing layers
# The flow's layer setting is the one that its stages source.
source $root/flow/$level/settings.tcl
item layers/flow [expr {$max_routing_layer eq $top_layer}] "flow routes to $max_routing_layer, limit $top_layer"
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set supply_number [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_number : $top_number}]
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr high_pins }
    }
  }
}
item layers/pins [expr {$high_pins == 0}] "$high_pins pin shapes above the limits"
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
      if {[$layer getRoutingLevel] > $supply_number} { incr high_supply }
    }
  }
}
item layers/supply [expr {$high_supply == 0}] "$high_supply supply shapes above $top_supply_layer"

# macros: placed, fixed, inside the core, on the grid, apart
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} { lappend bad [$inst getName] }
  }
}
item macros/legal [expr {![llength $bad]}] "[llength $macros] macros, illegal: [lsort -unique $bad]"

# keep-outs: no row, and once legalised no cell, within 2 um of a macro
# After global placement cells are not yet on rows, so only the rows are judged there.
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  lappend keepouts $keepout
}
set crowded_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps $keepout [$row getBBox]]} { incr crowded_rows }
  }
}
item keepouts/rows [expr {$crowded_rows == 0}] "$crowded_rows rows within 2 um of a macro"
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell $cells {
  if {([lindex [$cell getLocation] 1] - [$core yMin]) % $site_height} { set legal 0; break }
}
if {$legal} {
  set crowded 0
  foreach keepout $keepouts {
    foreach cell $cells {
      if {[overlaps $keepout [$cell getBBox]]} { incr crowded }
    }
  }
  item keepouts/cells [expr {$crowded == 0}] "$crowded cells within 2 um of a macro"
} else {
  puts "SKIP keepouts/cells: cells are not on rows yet (global placement)"
}

# scan chain: scan_in through every scan flop to scan_out
set scan_flops 0
set plain_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFFHQN* $master]} { lappend plain_flops [$cell getName] }
}
item scan/swapped [expr {![llength $plain_flops]}] "$scan_flops scan flops, [llength $plain_flops] plain DFFHQN left"
set enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && [[$cell findITerm SE] getNet] ne $enable} { incr loose }
}
# Repair may buffer the scan enable, so an SE pin may sit behind buffers of the port's net.
if {$loose} {
  set reached [list $enable]
  set frontier [list $enable]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && $out ni $reached} { lappend reached $out; lappend next $out }
        }
      }
    }
    set frontier $next
  }
  set loose 0
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]] && [[$cell findITerm SE] getNet] ni $reached} { incr loose }
  }
}
item scan/enable [expr {$loose == 0}] "$loose scan flops with SE off scan_en"

# Follows a net to the scan flop whose SI it feeds, through repair buffers and lockup latches
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match DLL* $master] && [[$iterm getMTerm] getName] eq "D")} {
      set out [$inst findITerm [expr {[string match BUF* $master] ? "Y" : "Q"}]]
      set found [next_scan_flop [$out getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

if {$level eq "gsr_top"} {
  set start_net [[[$block findInst u_slice3] findITerm scan_out] getNet]
} else {
  set start_net [[$block findBTerm scan_in] getNet]
}
set chain {}
set seen [dict create]
set net $start_net
while {[set flop [next_scan_flop $net]] ne ""} {
  if {[dict exists $seen $flop]} { break }
  dict set seen $flop 1
  lappend chain $flop
  set net [[$flop findITerm QN] getNet]
}
set reaches_out 0
if {[llength $chain]} {
  set out [[$block findBTerm scan_out] getNet]
  # through the port buffer and any repair buffers after it
  set frontier [list [[[lindex $chain end] findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $out} { set reaches_out 1 }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
}
item scan/chain [expr {[llength $chain] == $scan_flops && $reaches_out}] \
  "[llength $chain] of $scan_flops scan flops on the chain, ends on scan_out: $reaches_out"
set last_name [expr {[llength $chain] ? [[lindex $chain end] getName] : ""}]
item scan/end [expr {![regexp {sync/stage} $last_name]}] "chain ends on $last_name"

if {$level eq "gsr_slice"} {
  # core shape and starting utilisation from the floorplan database
  set width [um [$core dx]]
  set height [um [$core dy]]
  item core/aspect [expr {$height / $width > 1.5 && $height / $width < 1.75}] [format "%.2f x %.2f um, 1:%.2f" $width $height [expr {$height / $width}]]
  set start [odb::dbDatabase_create]
  odb::read_db $start $build/2_floorplan.odb
  set area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start_utilisation [expr {100 * $area / ($width * $height)}]
  item core/utilisation [expr {abs($start_utilisation - 53) <= 1}] [format "%.1f%% at the floorplan" $start_utilisation]
  # filler cells (CORE_SPACER) fill the rows after routing and are not counted
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed_utilisation [expr {100 * $area / ($width * $height)}]
  item core/placed [expr {$placed_utilisation < 70}] [format "%.1f%% placed" $placed_utilisation]

  # ring banks in two columns against the east edge, flush with the core's edges within one step of
  # the 48 nm track grid that their origins stand on, pins to the spine
  set columns [dict create]
  set banks 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    incr banks
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set xs [lsort -integer [dict keys $columns]]
  set ok [expr {$banks == 4 && [llength $xs] == 2}]
  if {$ok} {
    set outer [lindex $xs end]
    set step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
    set ok [expr {abs([[[lindex [dict get $columns $outer] 0] getBBox] xMax] - [$core xMax]) < $step}]
    foreach x $xs {
      set ys {}
      foreach inst [dict get $columns $x] { lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
      set ys [lsort -integer $ys]
      if {abs([lindex $ys 0] - [$core yMin]) >= $step || abs([lindex $ys end] - [$core yMax]) >= $step || [llength $ys] != 4} {
        set ok 0
      }
    }
    set channel [um [expr {$outer - [[[lindex [dict get $columns [lindex $xs 0]] 0] getBBox] xMax]}]]
  } else {
    set channel 0
  }
  item macros/banks [expr {$ok && $channel >= 4.0}] [format "%d banks in %d columns, channel %.2f um" $banks [llength $xs] $channel]
  set turned {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} { lappend turned "[$inst getName] [$inst getOrient]" }
  }
  item macros/orientation [expr {![llength $turned]}] "pins face the spine (R0) except: $turned"
  # The channel has no rows; once cells are legalised, none stands in it either.
  set lane_rows 0
  set lane_cells 0
  if {[llength $xs] == 2} {
    set lane [odb::Rect]
    set ring_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
    $lane init [expr {[lindex $xs 0] + $ring_width}] [$core yMin] [lindex $xs 1] [$core yMax]
    foreach row [$block getRows] {
      if {[overlaps $lane [$row getBBox]]} { incr lane_rows }
    }
    foreach cell $cells {
      if {[overlaps $lane [$cell getBBox]]} { incr lane_cells }
    }
  }
  item keepouts/channel_rows [expr {$lane_rows == 0}] "$lane_rows rows in the bank channel"
  if {$legal} {
    item keepouts/channel [expr {$lane_cells == 0}] "$lane_cells cells in the bank channel"
  } else {
    puts "SKIP keepouts/channel: cells are not on rows yet (global placement)"
  }

  # tag ways stacked in the north half beside the write pins
  set tag_x {}
  set south_tags 0
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    lappend tag_x [[$inst getBBox] xMin]
    if {[[$inst getBBox] yMin] < $middle} { incr south_tags }
  }
  item macros/tags [expr {[llength $tag_x] == 4 && [llength [lsort -unique $tag_x]] == 1 && !$south_tags}] \
    "[llength $tag_x] ways, [llength [lsort -unique $tag_x]] column, $south_tags in the south half"

  # pins on the west edge: writes north, release stream south, clock at the middle
  set misplaced {}
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wrong [expr {[$box xMin] != [$die xMin]}]
    if {[regexp {^(wb|al|rl)_} $name] && $y < $die_middle} { set wrong 1 }
    if {[regexp {^ro_} $name] && $y > $die_middle} { set wrong 1 }
    if {$name eq "clk" && abs($y - $die_middle) > 0.05 * [$die dy]} { set wrong 1 }
    if {$wrong} { lappend misplaced $name }
  }
  item pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced: [lrange $misplaced 0 9]"
}

if {$level eq "gsr_top"} {
  # slices: east pair R0, west pair MY, channels at most 12 um, spine between the pairs
  set boxes [dict create]
  set wrong {}
  foreach {name orient} {u_slice0 MY u_slice1 R0 u_slice2 MY u_slice3 R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend wrong "$name missing"; continue }
    if {[$inst getOrient] ne $orient} { lappend wrong "$name [$inst getOrient]" }
    dict set boxes $name [$inst getBBox]
  }
  item slices/orientation [expr {![llength $wrong]}] "wrong: $wrong"
  if {[dict size $boxes] == 4} {
    set west_channel [um [expr {[[dict get $boxes u_slice0] yMin] - [[dict get $boxes u_slice2] yMax]}]]
    set east_channel [um [expr {[[dict get $boxes u_slice1] yMin] - [[dict get $boxes u_slice3] yMax]}]]
    set spine [um [expr {[[dict get $boxes u_slice1] xMin] - [[dict get $boxes u_slice0] xMax]}]]
    item slices/channels [expr {$west_channel >= 0 && $west_channel <= 12 && $east_channel >= 0 && $east_channel <= 12}] \
      [format "west %.2f um, east %.2f um" $west_channel $east_channel]
    item slices/spine [expr {$spine >= 40 && $spine <= 60}] [format "spine %.2f um" $spine]

    # pins at the spine: outputs south, everything else north
    set misplaced {}
    set spine_left [[dict get $boxes u_slice0] xMax]
    set spine_right [[dict get $boxes u_slice1] xMin]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set edge [expr {[string match out_* $name] ? [$die yMin] : [$die yMax]}]
      set y [expr {[string match out_* $name] ? [$box yMin] : [$box yMax]}]
      if {$y != $edge || [$box xMin] < $spine_left || [$box xMax] > $spine_right} { lappend misplaced $name }
    }
    item pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced: [lrange $misplaced 0 9]"
  }
}

puts "$failures failed"
if {$failures} { exit 1 }
