# Scan insertion on the database: flop swap before placement, chain stitching after it

# Replace every DFFHQNxN by SDFHxN of the same flavour, with SE on the scan enable port's net. The
# instance keeps its name and its D, CLK and QN nets. Returns the number of swapped flops.
# SDFH has only QN, like DFFHQN, so the chain inverts at every stage. Flops with an asynchronous set
# or reset (DFFASRHQN) have no scan twin and stay out of the chains.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} { [$scan findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Stitch every SDFH into one chain from the net source_net to the port scan_out. Flops are taken group
# by group (a list of instance name lists, one per clock domain; empty for one group of all), each in
# serpentine bands of the given height starting from the side of start_y (in um). A lockup latch
# (DLLx1, on the clock of the group before) sits between groups, so the step between domains keeps
# half a shift cycle of hold. Instances in keep_off_end (a synchroniser's first stage) never end the
# chain. Returns the chain as a list of instance names.
proc scan_stitch {source_net scan_out start_y band groups keep_off_end} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band * $dbu)}]
  set die [$block getDieArea]
  set from_top [expr {2 * $start_y * $dbu > [$die yMin] + [$die yMax]}]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    dict set flops [$inst getName] $inst
  }
  if {![dict size $flops]} { error "no scan flops to stitch" }
  if {![llength $groups]} { set groups [list [dict keys $flops]] }
  set grouped 0
  foreach group $groups { incr grouped [llength $group] }
  if {$grouped != [dict size $flops]} { error "$grouped flops in groups, [dict size $flops] scan flops" }

  # serpentine order within each group
  set chain {}
  foreach group $groups {
    if {![llength $group]} continue
    set bands [dict create]
    foreach name $group {
      set inst [dict get $flops $name]
      lassign [$inst getLocation] x y
      dict lappend bands [expr {$y / $band}] [list $inst $x]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$from_top} { set keys [lreverse $keys] }
    set eastward 1
    set order {}
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} { set row [lreverse $row] }
      foreach flop $row { lappend order [lindex $flop 0] }
      set eastward [expr {!$eastward}]
    }
    lappend chain $order
  }

  # a synchroniser's first stage never ends the chain
  set last [lindex $chain end]
  if {[[lindex $last end] getName] in $keep_off_end} {
    for {set i [expr {[llength $last] - 2}]} {$i >= 0} {incr i -1} {
      if {[[lindex $last $i] getName] ni $keep_off_end} break
    }
    if {$i < 0} { error "every flop of the last group is a synchroniser's first stage" }
    lset chain end [concat [lreplace $last $i $i] [list [lindex $last $i]]]
  }

  # connect, with a lockup latch after every group but the last
  set net $source_net
  set names {}
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  foreach order $chain {
    if {[llength $names]} {
      set previous [dict get $flops [lindex $names end]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_[llength $names]"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_[llength $names]_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
      lappend names [$inst getName]
    }
  }

  # scan output
  # The port keeps its driver's buffer where synthesis put one; otherwise a new buffer drives it. A
  # tie that held the port low is left in place, unloaded: deleting it here leaves the resizer's
  # cached drivers pointing at it, so it goes in the next stage.
  set out_term [$block findBTerm $scan_out]
  set out_net [$out_term getNet]
  set driver [lindex [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver eq ""} { error "$scan_out has no driver" }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match BUF* $driver_master]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {[string match TIE* $driver_master]} {
      $driver disconnect
    } else {
      $out_term disconnect
      set out_net [odb::dbNet_create $block ${scan_out}_port]
      $out_term connect $out_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
    [$buffer findITerm Y] connect $out_net
    set out_box [lindex [[lindex [$out_term getBPins] 0] getBoxes] 0]
    $buffer setLocation [$out_box xMin] [$out_box yMin]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net

  return $names
}
