# Spare cells for metal-only changes
# Each cluster holds the mix below, with every input on the cluster's own TIELO and every output open.
# A cluster sits at the centre of one part of its unit's cells: the unit's cells are split into as
# many parts as it gets clusters, by k-means on their locations, seeded at quantiles of y. The cells
# are named spare_UNIT_CLUSTER_KIND_INDEX, so that get_cells spare_* finds them, and the flops stay
# off the scan chains.
set spare_mix {
  inv INVx2_ASAP7_75t_R 2
  inv4 INVx4_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  buf4 BUFx4_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# Cluster centres in um of the unit's placed cells, k of them
proc spare_centres {unit k} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $unit/* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $points] < $k} { error "GSR spares: $unit has [llength $points] cells for $k clusters" }
  set sorted [lsort -real -index 1 $points]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $sorted [expr {int(([llength $sorted] - 1) * ($i + 0.5) / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $k {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums {
      lassign $sum sx sy n
      list [expr {$sx / $n}] [expr {$sy / $n}]
    }]
  }
  return $centres
}

# Creates the clusters of {unit count ...} near their units, returns the new instances' names
proc spare_clusters {units} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set made {}
  foreach {unit count} $units {
    set index 0
    foreach centre [spare_centres $unit $count] {
      lassign $centre cx cy
      set prefix spare_[string map {u_ ""} $unit]_$index
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo]
      set tie_net [odb::dbNet_create $block ${prefix}_tie]
      [$tie findITerm L] connect $tie_net
      set cells [list $tie]
      foreach {kind master number} $::spare_mix {
        for {set n 0} {$n < $number} {incr n} {
          set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
          lappend cells $inst
        }
      }
      $tie_net setDoNotTouch 1

      # Rows of six, 1 um apart, around the centre; detailed placement takes them to free sites.
      set column 0
      set row 0
      foreach inst $cells {
        set x [expr {round(($cx + ($column - 2.5) * 1.0) * $dbu)}]
        set y [expr {round(($cy + ($row - 1) * 0.27) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend made [$inst getName]
        if {[incr column] == 6} {
          set column 0
          incr row
        }
      }
      puts [format "GSR spares: %s at %.1f %.1f um, %d cells" $prefix $cx $cy [llength $cells]]
      incr index
    }
  }
  return $made
}

# Holds the spares against later repairs, once global_connect has given them their supplies (it skips
# a dont_touch cell). A flop held so stops the tree builder, so the flops stay free.
proc spare_hold {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Number and area of the spare cells in the block, one line
proc spare_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [format "spare cells %d, area %.2f um2" $count $area]
}
