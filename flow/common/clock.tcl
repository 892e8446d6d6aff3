# SRAM clock pins around the tree build

# Disconnect every SRAM's clock pin. Returns a list of {instance net} pairs.
proc sram_clock_pins_detach {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend pairs [list $inst $net]
  }
  puts "GSR: [llength $pairs] SRAM clock pins detached for the tree build"
  return $pairs
}

# Give each SRAM a clock buffer at its pin, fed from a net of its own branch, so that the pin is
# clocked near the registers' mean arrival. The branch is the net that the pin was on and every net
# below it through the tree's buffers, up to the next clock gate; nets behind an odd number of
# inverters are left out. The four nets whose arrival, with the wire counted at 0.5 ps a micron, comes
# nearest are tried in turn, and the one that gives the pin the arrival nearest the mean is kept.
proc sram_clock_pins_attach {pairs} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  foreach pair $pairs {
    lassign $pair inst root
    set candidates {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net inverted
      set queue [lrange $queue 1 end]
      if {!$inverted} { lappend candidates $net }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$load getMaster] getName] kind]} continue
        foreach out [$load getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ ($kind eq "INV")}]]
          }
        }
      }
    }

    # the buffer at the pin
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set name "[$inst getName]_clkbuf"
    regsub -all {[\\\[\]/]} $name _ name
    set driver [odb::dbInst_create $block $buffer $name]
    $driver setLocation [expr {$px - [$buffer getWidth]}] $py
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $pin connect $net

    # nets ranked by estimate
    set ranked {}
    foreach net $candidates {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set source [$iterm getInst]
        set arrival [get_property [get_pins [$source getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lassign [$source getLocation] dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        lappend ranked [list [expr {abs($arrival + 0.5 * $distance + 30.0 - $target)}] $net]
      }
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
      set net [lindex $entry 1]
      [$driver findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $arrival
      }
      [$driver findITerm A] disconnect
    }
    [$driver findITerm A] connect $best
    puts [format "GSR: %s clocked at %.0f ps from %s, registers' mean %.0f ps" [$inst getName] $best_arrival [$best getName] $target]
  }
  estimate_parasitics -placement
}

# Delay chains that the tree builder put ahead of a subtree, trimmed to the registers' mean arrival.
# The builder balances a branch of few registers, such as the ones on the free clock ahead of the
# coarse gate, against the gated branches with a chain of delay buffers (delaybuf_*), and overshot by
# 55 ps in run S21. For each chain, the subtree's registers' mean arrival is compared with the mean of
# every register, and the k buffers of the chain nearest the subtree are bypassed, k chosen by the
# buffers' own delays so that the subtree comes nearest the mean. Chains whose subtree is early are
# left as they are.
proc delay_chains_trim {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set block [ord::get_db_block]

  # the lowest buffer of each chain: a delaybuf_* whose output drives no other delaybuf_*
  set lowest {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} continue
    set below 0
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set below 1
      }
    }
    if {!$below} { lappend lowest $inst }
  }

  foreach bottom $lowest {
    # the chain upwards, as long as each buffer's input net feeds that buffer alone
    set chain [list $bottom]
    set inst $bottom
    while 1 {
      set in [[$inst findITerm A] getNet]
      if {$in eq "NULL"} break
      set loads [lsearch -all -inline -not -exact [lmap i [$in getITerms] {expr {[$i getIoType] eq "INPUT" ? $i : ""}}] ""]
      if {[llength $loads] != 1} break
      set driver ""
      foreach i [$in getITerms] {
        if {[$i getIoType] eq "OUTPUT"} { set driver [$i getInst] }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      lappend chain $driver
      set inst $driver
    }

    # the subtree's registers
    # the subtree's registers and SRAMs, through buffers and clock gates
    set sinks {}
    set queue [list [[$bottom findITerm Y] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend queue [[$load findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [[$load findITerm GCLK] getNet] }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
          lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {![llength $sinks]} continue
    set late [expr {[tcl::mathop::+ {*}[lmap p $sinks {get_property $p arrival_max_rise}]] / [llength $sinks] - $target}]

    # bypass the k lowest buffers: their delays from the arrivals at their outputs and at the chain's input
    set arrival_out {}
    foreach buffer $chain {
      lappend arrival_out [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    }
    set top_in [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
    set best 0
    set best_error [expr {abs($late)}]
    for {set k 1} {$k <= [llength $chain]} {incr k} {
      set above [expr {$k < [llength $chain] ? [lindex $arrival_out $k] : $top_in}]
      set saved [expr {[lindex $arrival_out 0] - $above}]
      if {abs($late - $saved) < $best_error} {
        set best $k
        set best_error [expr {abs($late - $saved)}]
      }
    }
    puts [format "GSR: chain of %d delay buffers above %d registers, %.0f ps after the mean %.0f ps; %d bypassed" \
      [llength $chain] [llength $sinks] $late $target $best]
    if {!$best} continue
    set feed [[[lindex $chain [expr {$best - 1}]] findITerm A] getNet]
    set out [[$bottom findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    foreach buffer [lrange $chain 0 [expr {$best - 1}]] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    estimate_parasitics -placement
    set after [expr {[tcl::mathop::+ {*}[lmap p $sinks {get_property $p arrival_max_rise}]] / [llength $sinks] - $target}]
    puts [format "GSR: the subtree now %.0f ps from the mean" $after]
  }
}

# The top's clock trunk
# The slices' clock pins are taken off for the tree build, as the SRAMs' are: the tree builder would
# take them as macro sinks and put delay chains of up to 24 buffers ahead of the top's registers (run
# T13). Returns a list of {instance net} pairs.
proc slice_clock_pins_detach {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gsr_slice"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend pairs [list $inst $net]
  }
  puts "GSR: [llength $pairs] slice clock pins detached for the tree build"
  return $pairs
}

# Place a new instance of a master at a point in microns, its name free of bus characters.
proc trunk_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The trunk runs down the spine: a buffer at the clock port, one at the middle of the die, and one
# between each pair of slices at the height of their clock pins, which drives both pins. The north and
# south pair are then clocked together. The slices' registers come a slice's mean insertion (from the
# slice's view) after their pin. The top's registers, whose own tree is shorter, are put behind a
# chain of delay buffers at the root of their tree, so that their mean arrival equals the slices'
# registers' mean. The chain starts at the trunk's middle. Returns that mean.
proc top_clock_trunk {pairs slice_latency} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set root [lindex $pairs 0 1]
  foreach pair $pairs {
    if {[lindex $pair 1] ne $root} { error "GSR: the slices' clock pins were on different nets" }
  }

  # loads of the root that the tree builder made: they go behind the delay chain
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend tree_loads $iterm }
  }

  # trunk buffers
  set buffer BUFx12_ASAP7_75t_L
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$port yMin] / double($dbu)}]
  set head [trunk_cell $buffer clktrunk_port $port_x [expr {$port_y - 2.0}]]
  [$head findITerm A] connect $root
  set head_net [odb::dbNet_create $block clktrunk_port_net]
  [$head findITerm Y] connect $head_net
  set middle [trunk_cell $buffer clktrunk_middle $mid_x $mid_y]
  [$middle findITerm A] connect $head_net
  set middle_net [odb::dbNet_create $block clktrunk_middle_net]
  [$middle findITerm Y] connect $middle_net
  foreach net [list $head_net $middle_net] { $net setSigType CLOCK }
  set rows {}
  foreach pair $pairs {
    lassign $pair inst
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    dict lappend rows [expr {[$box yMin] > $mid_y * $dbu ? "north" : "south"}] [list $pin [expr {[$box yMin] / double($dbu)}]]
  }
  dict for {side pins} $rows {
    set y [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins]}]
    set cell [trunk_cell $buffer clktrunk_$side $mid_x $y]
    [$cell findITerm A] connect $middle_net
    set net [odb::dbNet_create $block clktrunk_${side}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    foreach entry $pins { [lindex $entry 0] connect $net }
  }
  # The top's tree hangs on the trunk's middle, so that its paths to the slices share the trunk down
  # to there, and the derating of that part cancels.
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $middle_net
  }
  estimate_parasitics -placement
  set pin_arrivals [lmap pair $pairs {get_property [get_pins [[lindex $pair 0] getName]/clk] arrival_max_rise}]
  set slice_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $slice_latency}]
  set top_mean [clock_register_mean clk]
  puts [format "GSR: slice clock pins at %s ps, slices' registers at %.0f ps, top's registers at %.0f ps" \
    [join [lmap a $pin_arrivals {format %.0f $a}] /] $slice_mean $top_mean]
  if {$top_mean >= $slice_mean} {
    puts "GSR: the top's registers are not early; no delay chain"
    return $top_mean
  }

  # the delay chain ahead of the top's tree, one buffer at a time until the mean is passed
  # Each chain buffer stands beside the middle buffer and the last one drives the wires that the
  # middle buffer drove to the tree, so the chain adds only the buffers' own delay.
  set delay_cell $buffer
  set ax [expr {$mid_x + 2.0}]
  set ay [expr {$mid_y + 1.0}]
  set chain_in $middle_net
  set count 0
  set best_error [expr {$slice_mean - $top_mean}]
  while {$count < 40} {
    set cell [trunk_cell $delay_cell clktrunk_delay_$count [expr {$ax + 1.0 * $count}] $ay]
    set out [odb::dbNet_create $block clktrunk_delay_${count}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $chain_in
    [$cell findITerm Y] connect $out
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $out
    }
    estimate_parasitics -placement
    set top_mean [clock_register_mean clk]
    set error [expr {$slice_mean - $top_mean}]
    if {abs($error) > abs($best_error)} {
      # one buffer too many: take it out again
      foreach iterm $tree_loads {
        $iterm disconnect
        $iterm connect $chain_in
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      estimate_parasitics -placement
      set top_mean [clock_register_mean clk]
      break
    }
    set best_error $error
    set chain_in $out
    incr count
    if {$error <= 0} break
  }
  puts [format "GSR: %d delay buffers ahead of the top's tree; top's registers at %.0f ps, slices' at %.0f ps" \
    $count $top_mean $slice_mean]
  trunk_taps
  set top_mean [clock_register_mean clk]
  puts [format "GSR: after the taps the top's registers at %.0f ps" $top_mean]
  return $top_mean
}

# Registers below a clock net, through buffers, inverters and clock gates
proc clock_sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [[$load findITerm GCLK] getNet] }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Taps on the trunk's delay chain
# The tree builder hangs the top's free registers and its clock gates on separate subtrees, and it
# balances them only coarsely: after the trunk the free registers, which include most port registers
# of the write ports, the launch and the merge, came 25 to 65 ps after the gated ones (run T22 at the
# tree stage). Each subtree on the chain's end is moved to the tap of the chain (its input, or the
# output of any chain buffer, all beside one another at the die's middle) that brings its registers'
# mean nearest the mean of every register on the clock.
proc trunk_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set net [$block findNet clktrunk_middle_net]
  while {$net ne "NULL"} {
    lappend taps $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clktrunk_delay_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  set end [lindex $taps end]
  set loads {}
  foreach iterm [$end getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clktrunk_* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    set output [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]
    set sinks [clock_sinks_below [[[$iterm getInst] findITerm $output] getNet]]
    if {![llength $sinks]} continue
    set best ""
    foreach tap [lreverse $taps] {
      $iterm disconnect
      $iterm connect $tap
      estimate_parasitics -placement
      set target [clock_register_mean clk]
      set late [expr {[tcl::mathop::+ {*}[lmap p $sinks {get_property $p arrival_max_rise}]] / [llength $sinks] - $target}]
      if {$best eq "" || abs($late) < abs($best_late)} {
        set best $tap
        set best_late $late
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "GSR: subtree of %s (%d registers) on %s, %.0f ps from the mean" \
      [[$iterm getInst] getName] [llength $sinks] [$best getName] $best_late]
  }
  estimate_parasitics -placement
}
