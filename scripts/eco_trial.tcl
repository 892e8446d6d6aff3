# Trial of a routed-database ECO list on a sign-off run's own database and SPEF, one corner and mode a
# session (as sign-off times them), before the flow applies the list. The list's cell edits (resize,
# swap) are made in memory with replace_cell on the extracted wires; new hold cells and clock-pin
# moves are not modelled here and are reported as skipped.
#
# GSR_TRIAL_STEP grow:  at SS, every endpoint whose setup slack is below GSR_TRIAL_TARGET ps gets the
#                       hold cells on its worst path (the repair's HB*xp67 delay cells) made one size
#                       smaller, the largest delay first, until the endpoint reaches the target or its
#                       cells are HB1xp67. The input paths of the write ports carry two or three such
#                       cells, put there at global route.
# GSR_TRIAL_STEP check: at FF, every hold endpoint below GSR_TRIAL_HOLD ps whose worst path passes a
#                       downsized cell gets that cell one size back, until none is left.
# GSR_TRIAL_STEP report: the worst setup and hold slack with the list applied.
# The script prints the resulting downsizes as "GSR TRIAL resize {name} OLD NEW" and writes them to
# GSR_TRIAL_OUT, which the next step reads as GSR_TRIAL_IN.
#
# Times are in the SDC's unit, ps.
# GSR_PICK_OUT     sign-off output folder (layout/final.odb, parasitics/CORNER.spef)
# GSR_PICK_CORNER  SS or FF
# GSR_PICK_MODE    func or shift
# GSR_TRIAL_LIST   the level's ECO list as the flow would apply it (Tcl, lappend eco_route {...})
# GSR_TRIAL_IN     downsizes from an earlier step (optional)

set platform $::env(PLATFORM_DIR)
set level $::env(GSR_LEVEL)
set out $::env(GSR_PICK_OUT)
set corner $::env(GSR_PICK_CORNER)
set mode $::env(GSR_PICK_MODE)
set step $::env(GSR_TRIAL_STEP)
set process [dict get {SS SS FF FF TT TT} $corner]
set target [expr {[info exists ::env(GSR_TRIAL_TARGET)] ? $::env(GSR_TRIAL_TARGET) : 5.0}]
set hold_floor [expr {[info exists ::env(GSR_TRIAL_HOLD)] ? $::env(GSR_TRIAL_HOLD) : 3.0}]

foreach vt {RVT LVT} {
  set dir $platform/lib/NLDM
  foreach lib [list \
    $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    if {[file exists $out/liberty$lib]} { set lib $out/liberty$lib }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
if {$level eq "gsr_top"} {
  read_liberty $::env(GSR_ROOT)/build/gsr_slice/gsr_slice_[dict get {SS slow FF fast TT typical} $corner].lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/$mode.sdc
set_propagated_clock [all_clocks]

# The sign-off database already holds the list that the flow applied; only edits whose cell still
# has the old master are made here.
set eco_route {}
source $::env(GSR_TRIAL_LIST)
set made 0
set skipped 0
foreach item $eco_route {
  lassign $item kind name master new
  set inst [sta::find_instance $name]
  if {$kind in {resize swap} && $inst ne "" && [get_property $inst ref_name] eq $master} {
    replace_cell $inst [get_lib_cells */$new]
    incr made
  } else {
    incr skipped
  }
}
puts "GSR TRIAL: $made edits of the list made in memory, $skipped already in the database or not modelled"

set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block [ord::get_db_block]
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc master_of {name} { return [get_property [sta::find_instance $name] ref_name] }
proc set_size {name master} { replace_cell [sta::find_instance $name] [get_lib_cells */$master] }
proc move_clock {pin net} {
  set iterm [$::block findITerm [odb_name $pin]]
  $iterm disconnect
  $iterm connect [$::block findNet $net]
}

# edits of this round: cell or pin name -> {kind, original, current}
set edits [dict create]
if {[info exists ::env(GSR_TRIAL_IN)] && [file exists $::env(GSR_TRIAL_IN)]} {
  set file [open $::env(GSR_TRIAL_IN)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(resize|swap) \{(\S+)\} (\S+) (\S+)$} $line -> kind name old new]} {
      set_size $name $new
      dict set edits $name [list $kind $old $new]
    } elseif {[regexp {^clock \{(\S+)\} (\S+) (\S+)$} $line -> pin old new]} {
      move_clock $pin $new
      dict set edits $pin [list clock $old $new]
    } elseif {[regexp {^hold \{(\S+)\} (\S+)$} $line -> pin master]} {
      # a buffer ahead of the pin, as the flow's hold edit puts it; its new net has no parasitics here
      set iterm [$block findITerm [odb_name $pin]]
      lassign [$iterm getAvgXY] - x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $master -load_pins [sta::find_pin $pin] -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name trial_$made -net_name trial_${made}_net
      incr made
      dict set edits "hold $pin $made" [list hold $pin $master]
    }
  }
  close $file
}

# cells on a path that an edit may speed up, largest delay first: the repair's delay cells (one size
# smaller) and, with GSR_TRIAL_SWAP set, RVT logic cells (to LVT)
proc path_cells {path} {
  set cells {}
  set last 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set master [master_of $cell]
      set port [get_property $pin lib_pin_name]
      if {[string match eco_hold_* [file tail $cell]]} {
        # the list's own delay cells are named only once the flow places them, so no later edit can
        # name them
      } elseif {[string match HB*xp67_* $master]} {
        lappend cells [list $cell [expr {$arrival - $last}] resize]
      } elseif {[info exists ::env(GSR_TRIAL_SWAP)] && [string match *_ASAP7_75t_R $master] && $port in {Y CON SN}
                && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        lappend cells [list $cell [expr {$arrival - $last}] swap]
      }
    }
    set last $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc endpoint_slack {pin kind} {
  set path [lindex [find_timing_paths -to [sta::find_pin $pin] -path_delay $kind -group_path_count 1] 0]
  return [list $path [get_property $path slack]]
}

if {$step eq "skew"} {
  # Port registers (GSR_TRIAL_SKEW, clock pins) move to the clock net nearest them whose sinks arrive
  # 10 to 30 ps after the mean (GSR_TRIAL_WINDOW, in ps), among the nets that reach the same root through buffers alone, so
  # that no register changes its clock gate.
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex $means 1]
  proc root_of {net} {
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return [$net getName] }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set by_net [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] [lindex $corners 1]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [expr {[info exists ::env(GSR_TRIAL_WINDOW)] && $::env(GSR_TRIAL_WINDOW) ne "" ? $::env(GSR_TRIAL_WINDOW) : "10 30"}] low high
  set low [expr {$low * 1e-12}]
  set high [expr {$high * 1e-12}]
  foreach pin $::env(GSR_TRIAL_SKEW) {
    set iterm [$block findITerm [odb_name $pin]]
    set own [$iterm getNet]
    set root [root_of $own]
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_distance 1e9
    dict for {net times} $by_net {
      set t [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$t < $mean + $low || $t > $mean + $high || $net eq [$own getName]} continue
      set candidate [$block findNet $net]
      if {[root_of $candidate] ne $root} continue
      foreach driver [$candidate getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] - dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance; set best_time $t }
      }
    }
    # GSR_TRIAL_UP: the register moves up its own branch instead, to the input net of its leaf buffer
    if {[info exists ::env(GSR_TRIAL_UP)] && $::env(GSR_TRIAL_UP) ne ""} {
      foreach driver [$own getITerms] {
        if {[$driver isOutputSignal]} { set best [[[[$driver getInst] findITerm A] getNet] getName] }
      }
      set best_distance 0
      set best_time 0
    }
    if {$best eq ""} { puts "GSR TRIAL: no net for $pin"; continue }
    move_clock $pin $best
    dict set edits $pin [list clock [$own getName] $best]
    puts [format "GSR TRIAL clock {%s} %s -> %s, sinks at %.1f ps against a mean of %.1f, %.1f um away" $pin \
      [$own getName] $best [expr {$best_time * 1e12}] [expr {$mean * 1e12}] $best_distance]
  }
} elseif {$step eq "grow"} {
  set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 -endpoint_path_count 1]
  puts "GSR TRIAL: [llength $ends] setup endpoints below $target ps at $corner $mode"
  # names first: a path object does not outlive an edit
  set pins [lmap path $ends { get_full_name [get_property $path endpoint] }]
  foreach pin $pins {
    lassign [endpoint_slack $pin max] path slack
    while {$slack < $target} {
      set moved 0
      foreach entry [path_cells $path] {
        lassign $entry cell delay kind
        set master [master_of $cell]
        if {$kind eq "resize"} {
          set index [lsearch -exact $sizes $master]
          if {$index <= 0} continue
          set new [lindex $sizes [expr {$index - 1}]]
        } else {
          set new [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
        }
        set original [expr {[dict exists $edits $cell] ? [lindex [dict get $edits $cell] 1] : $master}]
        set_size $cell $new
        dict set edits $cell [list $kind $original $new]
        set moved 1
        break
      }
      if {!$moved} break
      lassign [endpoint_slack $pin max] path slack
    }
    puts [format "GSR TRIAL setup {%s} %.1f ps" $pin $slack]
  }
} elseif {$step eq "check"} {
  while {1} {
    set reverted 0
    set pins [lmap path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 10000 \
      -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
    foreach pin $pins {
      lassign [endpoint_slack $pin min] path slack
      if {$slack >= $hold_floor} continue
      foreach entry [path_cells $path] {
        set cell [lindex $entry 0]
        if {![dict exists $edits $cell]} continue
        lassign [dict get $edits $cell] kind original current
        if {$kind eq "resize"} {
          set back [lindex $sizes [expr {[lsearch -exact $sizes $current] + 1}]]
        } else {
          set back $original
        }
        set_size $cell $back
        if {$back eq $original} { dict unset edits $cell } else { dict set edits $cell [list $kind $original $back] }
        puts [format "GSR TRIAL hold {%s} %.1f ps: %s back to %s" $pin $slack $cell $back]
        incr reverted
        break
      }
    }
    if {!$reverted} break
  }
}

# GSR_TRIAL_SHOW: endpoints whose worst path is printed, with the edits applied
if {[info exists ::env(GSR_TRIAL_SHOW)]} {
  foreach pin $::env(GSR_TRIAL_SHOW) {
    report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -to [sta::find_pin $pin] -fields {cap slew fanout} -digits 1
  }
}

# GSR_TRIAL_SKEW in the report step: the clock arrival of each pin against the mean of all registers
if {$step eq "report" && [info exists ::env(GSR_TRIAL_SKEW)] && $::env(GSR_TRIAL_SKEW) ne ""} {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex $means 1]
  foreach pin $::env(GSR_TRIAL_SKEW) {
    set sta_pin [sta::find_pin $pin]
    set arrival [expr {([get_property $sta_pin arrival_min_rise] + [get_property $sta_pin arrival_max_rise]) / 2}]
    puts [format "GSR TRIAL arrival {%s} %.1f ps, mean %.1f ps" $pin $arrival [expr {$mean * 1e12}]]
  }
}

# the result at this corner and mode
foreach kind {max min} name {setup hold} {
  set paths [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
  puts [format "GSR TRIAL result %s %s %s: worst %.1f ps, %d endpoints below 0" $corner $mode $name $worst [llength $paths]]
}
set file [open $::env(GSR_TRIAL_OUT) w]
dict for {name edit} $edits {
  lassign $edit kind original current
  if {$kind eq "hold"} {
    puts $file "hold {$original} $current"
    puts "GSR TRIAL hold {$original} $current"
    continue
  }
  puts $file "$kind {$name} $original $current"
  puts "GSR TRIAL $kind {$name} $original $current"
}
close $file
