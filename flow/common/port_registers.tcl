# Clock arrival of the registers on port paths against the mean of every register
# Sign-off holds those registers within 5% of the period of the mean at every corner. The flow reads
# the same figure on its own estimates at the tree and global-route stages, so that a late branch
# shows before routing.
# Registers reached from a net through combinational cells, forwards (fanout) or backwards (fanin)
proc reached_registers {net forward} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      # the scan chain and its enable are no functional path
      if {[[$iterm getMTerm] getName] in {SI SE}} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Registers on paths to and from the level's ports and the slices' pins
proc port_registers {} {
  set registers {}
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach name [reached_registers $net [expr {[$bterm getIoType] eq "INPUT"}]] { dict set registers $name 1 }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gsr_slice"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {clk CLK}} continue
      foreach name [reached_registers $net [$iterm isOutputSignal]] { dict set registers $name 1 }
    }
  }
  return [dict keys $registers]
}

# One corner a session: with several loaded, an arrival is the worst of them.
proc port_register_report {file corner} {
  set stream [open $file a]
  if {1} {
    set all {}
    set clocked {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      lappend all [get_property $pin arrival_max_rise]
      dict set clocked [get_full_name $pin] 1
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set rows {}
    foreach name [port_registers] {
      set pins [get_pins -quiet $name/CLK]
      if {$pins eq "" || ![dict exists $clocked [get_full_name $pins]]} continue
      lappend rows [list [expr {[get_property $pins arrival_max_rise] - $mean}] $name]
    }
    set rows [lsort -real -index 0 $rows]
    puts $stream [format "corner %s: %d port registers on clk, mean of its registers %.1f ps, earliest %+.1f ps, latest %+.1f ps" \
      $corner [llength $rows] $mean [lindex $rows 0 0] [lindex $rows end 0]]
    foreach row [concat [lrange $rows 0 4] [lrange $rows end-9 end]] {
      puts $stream [format "  %+7.1f %s" {*}$row]
    }
  }
  close $stream
}
