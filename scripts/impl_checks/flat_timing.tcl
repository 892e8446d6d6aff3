# Flat timing of gsr_top with the four slices as netlists, in one mode and at one corner; exits non-zero on a failure
# One corner a session: OpenSTA applies a SPEF read with -path to one corner only by replacing the last one.
set platform $::env(PLATFORM_DIR)
set mode $::env(GSR_MODE)
set corner $::env(GSR_CORNER)
set unannotated_limit $::env(GSR_UNANNOTATED_MAX)
set failures 0

proc item {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] flat/$name: $detail"
  flush stdout
  if {!$ok} { incr failures }
}

# A missing input is a failure of its own, never a run without it.
foreach name {GSR_TOP_NETLIST GSR_SLICE_NETLIST GSR_SDC} {
  if {![file readable $::env($name)]} {
    item inputs 0 "cannot read $::env($name)"
    exit 1
  }
}

# libraries of the corner
set process [dict get {slow SS fast FF} $corner]
# Every threshold flavour is read, since repair may use any of them.
set dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach lib [list \
      $dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
    read_liberty $lib
  }
}
read_liberty $dir/fakeram_256x128.lib
read_liberty $dir/fakeram7_64x28.lib

# both levels as netlists, the slice a module under the top
read_verilog $::env(GSR_TOP_NETLIST)
read_verilog $::env(GSR_SLICE_NETLIST)
if {![link_design gsr_top]} {
  item link 0 "gsr_top did not link"
  exit 1
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] ref_name] ne "gsr_slice"} {
    item link 0 "$slice is not an instance of the gsr_slice netlist"
    exit 1
  }
}
# A cell without Liberty would link as an empty box and drop its paths.
set references [lsort -unique [lmap cell [get_cells -hierarchical *] { get_property $cell ref_name }]]
set unknown [lmap reference $references {
  expr {$reference eq "gsr_slice" || [llength [get_lib_cells -quiet */$reference]] ? [continue] : $reference}
}]
if {[llength $unknown]} {
  item link 0 "no Liberty for [llength $unknown] cells: [lrange $unknown 0 9]"
  exit 1
}
puts "flat design: [llength [get_cells -hierarchical *]] instances, mode $mode, corner $corner"

# parasitics: the top's SPEF, then each slice copy's under its instance path
set top_spef [string map [list CORNER $corner] $::env(GSR_TOP_SPEF)]
set slice_spef [string map [list CORNER $corner] $::env(GSR_SLICE_SPEF)]
set missing_files {}
foreach spef [list $top_spef $slice_spef] {
  if {![file readable $spef]} { lappend missing_files $spef }
}
if {[llength $missing_files]} {
  item $mode/$corner/parasitics 0 "cannot read $missing_files"
} else {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set report $::env(GSR_REPORT_DIR)/${mode}_${corner}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    item $mode/$corner/parasitics 0 "report_parasitic_annotation gave no driver counts"
    exit 1
  }
  # A driver whose net reaches no load (a tree builder's dummy load cell, an unread input port) has
  # nothing to annotate; every other unannotated driver counts, and so does a name that is not found.
  # The drivers with loads are counted by block (slice instance and its submodule, or the top's
  # ports) so that the line names where the parasitics are missing.
  set floating 0
  set blocks [dict create]
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -quiet -of_objects $object]
      set block [join [lrange [lrange [split [string map {\\ ""} $name] /] 0 end-2] 0 1] /]
      if {$block eq ""} { set block gsr_top }
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set block ports
    } else {
      continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0 &&
        [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] == 0} {
      incr floating
    } else {
      dict incr blocks $block
    }
  }
  set missing [expr {$unannotated + $partial - $floating}]
  set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $blocks] 0 7]
  set largest [expr {[llength $largest] ? "most in [join [lmap {block count} $largest { string cat $block " " $count }] {, }]" : "none by block"}]
  item $mode/$corner/parasitics [expr {$missing <= $unannotated_limit}] \
    "$missing unannotated or partially annotated drivers with loads (at most $unannotated_limit; $unannotated unannotated and $partial partial, $floating of them without a load; $largest), $top_spef, $slice_spef"
}

# constraints of the mode
# With propagated clocks the port budgets' reference (the registers' mean arrival) is measured on the
# built trees, as sign-off does; without this flag it was taken as zero (ports 400 to 500 ps off).
if {$::env(GSR_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
# The top's port budgets count from the mean clock arrival of the top's own registers, as sign-off of
# the top measures it. Flat, the slices' registers would join that mean and move the reference by
# some 25 ps (run T20i with S23), so they are hidden while the constraints are read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  return [lsearch -all -inline -not -exact [lmap pin [::sta::all_registers_flat {*}$args] {
    expr {[string match {u_slice[0-3]/*} [get_full_name $pin]] ? "slice" : $pin}
  }] slice]
}
read_sdc $::env(GSR_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$::env(GSR_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "clocks: $::env(GSR_CLOCKS)"

# Worst slack of the paths found, or "" when none is constrained
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# Slack in the SDC's unit (ps), or "none"
proc ps {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.1f" $slack]}]
}

# worst setup and hold slack
# Both are judged at both corners, since a path through a slice may turn either way.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set slack [worst $paths]
  if {$slack eq ""} {
    item $mode/$corner/$check 0 "no constrained path found"
    continue
  }
  set endpoint ""
  foreach path $paths {
    if {[get_property $path slack] == $slack} { set endpoint [get_full_name [get_property $path endpoint]] }
  }
  set tns [sta::format_time [sta::total_negative_slack_cmd $delay] 1]
  item $mode/$corner/$check [expr {$slack >= 0}] "worst slack [ps $slack] ps at $endpoint, total [ps $tns] ps"
  if {$slack < 0} {
    report_checks -path_delay $delay -group_path_count 20 -format end \
      >> $::env(GSR_REPORT_DIR)/${mode}_${corner}_violations.rpt
  }
}

# slack of each slice port in every context
# Each port's pins are searched through together, so a bus gives its worst bit.
set ports {}
foreach pin [get_pins u_slice0/*] {
  set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  if {$port ni $ports && [regexp {^(wb|al|rl|ro|st)_|^rst_n$} $port]} { lappend ports $port }
}
set table [open $::env(GSR_PORT_TABLE) w]
puts $table "mode\tcorner\tport\tcontext\tsetup_ps\thold_ps"
set port_failures 0
foreach port [lsort $ports] {
  foreach slice $slices {
    set pins [get_pins -quiet [list $slice/$port $slice/$port\[*\]]]
    set row [list $mode $corner $port $slice]
    foreach delay {max min} {
      set slack [worst [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]]
      lappend row [ps $slack]
      if {$slack ne "" && $slack < 0} { incr port_failures }
    }
    puts $table [join $row "\t"]
  }
}
close $table

# Where each slice port's time is spent, counted from that slice's mean register clock arrival in its
# context, which is what the slice's budgets count from. The slow session writes the setup split and
# the fast session the hold split, and the last column names the check.
# Setup, the worst bit of the port, from the late clock arrivals: an input reaches the pin at
# 'arrival' and is needed there by 'required'; an output leaves at 'arrival' and is needed by
# 'required'. The top's share of an input is its arrival, the slice's share of an output is its
# arrival; the other side's share is the period less the setup uncertainty less 'required'.
# Hold, from the early clock arrivals, since a hold path launches on the early clock: an input's row
# is the earliest arrival over its bits, and the top's share is that arrival, which must be at least
# the slice's minimum input delay. An output's row is the latest hold requirement over its bits
# ('required' = the top's late capture clock less the common-path credit, plus hold time and hold
# uncertainty, less the earliest path from the pin; 'slack' = 'arrival' less 'required'). The top's
# share is the hold uncertainty less 'required', the minimum output delay that the top allows in fact,
# which must be at least the slice's. The uncertainty is counted once, in the slice's own check, which
# adds it to the slice's minimum output delay. So a top register right at the pin, clocked with the
# slice's registers, has a share of at most minus its hold time. The early mean also charges the
# clock's variation below the common point to the top, which errs on the safe side.
if {[info exists ::env(GSR_SPLIT_TABLE)]} {
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set split [open $::env(GSR_SPLIT_TABLE) w]
  puts $split "mode\tcorner\tport\tcontext\tdirection\tmean_clock_ps\tarrival_ps\trequired_ps\tslack_ps\tpin\tcheck"
  foreach slice $slices {
    set arrivals {}
    # clocked registers only: the spare flops' clock pins are tied
    foreach pin [all_registers -clock_pins -clock [all_clocks]] {
      if {[string match "$slice/*" [get_full_name $pin]]} {
        lappend arrivals [get_property $pin arrival_${side}_rise]
      }
    }
    if {![llength $arrivals]} {
      item $mode/$corner/split 0 "no register clock pins found under $slice"
      break
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach port [lsort $ports] {
      set pins [get_pins -quiet [list $slice/$port $slice/$port\[*\]]]
      set direction [get_property [lindex $pins 0] direction]
      if {$check eq "setup"} {
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
        if {![llength $ends]} continue
        # A slice pin is hierarchical here and holds no arrival: the leaf pin next to it on the worst
        # path stands in. A path lists its pins from the endpoint back, the launch clock included, so
        # that is the last pin inside the slice for an input and the first one for an output.
        set inside [lmap pin [[[lindex $ends 0] path] pins] {
          expr {[string match "$slice/*" [get_full_name $pin]] ? $pin : [continue]}
        }]
        set leaf [expr {$direction eq "input" ? [lindex $inside end] : [lindex $inside 0]}]
        set worst ""
        foreach edge {rise fall} {
          set slack [get_property $leaf slack_max_$edge]
          set arrival [get_property $leaf arrival_max_$edge]
          if {![string is double -strict $slack] || ![string is double -strict $arrival]} continue
          if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $arrival] }
        }
        if {$worst eq ""} {
          item $mode/$corner/split 0 "no arrival at [get_full_name $leaf] for $slice/$port"
          continue
        }
        lassign $worst slack arrival
        set required [expr {$arrival + $slack}]
      } else {
        # every bit's leaf pins inside the slice on its flat net: an input's loads, an output's driver
        set worst ""
        foreach pin $pins {
          # A bit that the top leaves open has no net outside, and nothing for the top to hold.
          set net [get_nets -quiet -of_objects $pin]
          if {$net in {"" NULL}} continue
          set connected [$net connected_pin_iterator]
          while {[$connected has_next]} {
            set leaf [$connected next]
            if {[get_property $leaf is_hierarchical] || ![string match "$slice/*" [get_full_name $leaf]] ||
                [get_property $leaf direction] ne $direction} continue
            foreach edge {rise fall} {
              set arrival [get_property $leaf arrival_min_$edge]
              set slack [get_property $leaf slack_min_$edge]
              # An edge without a hold check reads INF.
              if {!([string is double -strict $arrival] && abs($arrival) < 1e9 &&
                    [string is double -strict $slack] && abs($slack) < 1e9)} continue
              set required [expr {$arrival - $slack}]
              set rank [expr {$direction eq "input" ? -$arrival : $required}]
              if {$worst eq "" || $rank > [lindex $worst 0]} { set worst [list $rank $arrival $required $slack $leaf] }
            }
          }
          $connected finish
        }
        # As for setup, a port without a timed path (shift mode leaves most of them) gets no row.
        if {$worst eq ""} continue
        lassign $worst rank arrival required slack leaf
      }
      puts $split [join [list $mode $corner $port $slice $direction [format %.1f $mean] \
        [format %.1f [expr {$arrival - $mean}]] [format %.1f [expr {$required - $mean}]] \
        [format %.1f $slack] [get_full_name $leaf] $check] "\t"]
    }
  }
  close $split
}

item $mode/$corner/ports [expr {$port_failures == 0}] \
  "[llength $ports] slice ports in 4 contexts, $port_failures negative setup or hold slacks, table $::env(GSR_PORT_TABLE)"

puts "$failures failed"
if {$failures} { exit 1 }
