# Slice port slacks of gsr_top with the slices as their Liberty views, joined with the flat run's table
set platform $::env(PLATFORM_DIR)
set mode $::env(GSR_MODE)
set corner $::env(GSR_CORNER)
set failures 0

proc item {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] abstract/$name: $detail"
  flush stdout
  if {!$ok} { incr failures }
}

foreach name {GSR_TOP_NETLIST GSR_TOP_SPEF GSR_SLICE_LIB GSR_SDC} {
  if {![file readable $::env($name)]} {
    item inputs 0 "cannot read $::env($name)"
    exit 1
  }
}

# libraries of the corner, as the flat run reads them
set process [dict get {slow SS fast FF typical TT} $corner]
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
read_liberty $::env(GSR_SLICE_LIB)

# the top's netlist, each slice a cell of the view
read_verilog $::env(GSR_TOP_NETLIST)
if {![link_design gsr_top]} {
  item $mode/$corner/link 0 "gsr_top did not link"
  exit 1
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || [get_property $cell ref_name] ne "gsr_slice" || [get_lib_cells -quiet -of_objects $cell] eq ""} {
    item $mode/$corner/link 0 "$slice is not an instance of the gsr_slice view"
    exit 1
  }
}
read_spef $::env(GSR_TOP_SPEF)

# constraints as sign-off reads them
if {$::env(GSR_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(GSR_SDC)
if {$::env(GSR_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }

proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

proc ps {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.1f" $slack]}]
}

# slack of each slice port in every context
set ports {}
foreach pin [get_pins u_slice0/*] {
  set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  if {$port ni $ports && [regexp {^(wb|al|rl|ro|st)_|^rst_n$} $port]} { lappend ports $port }
}
set slacks [dict create]
set table [open $::env(GSR_PORT_TABLE) w]
puts $table "mode\tcorner\tport\tcontext\tsetup_ps\thold_ps"
foreach port [lsort $ports] {
  foreach slice $slices {
    set pins [get_pins -quiet [list $slice/$port $slice/$port\[*\]]]
    set row [list $mode $corner $port $slice]
    foreach delay {max min} {
      set slack [ps [worst [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]]]
      lappend row $slack
      dict set slacks $port $slice $delay $slack
    }
    puts $table [join $row "\t"]
  }
}
close $table

# Arrival and required time at each slice pin (setup, the worst bit of the port), counted from the
# slice's mean register clock arrival: its clock pin's arrival plus the mean latency that the view's
# writer measured inside the slice. The columns are those of the flat run's split table.
if {[info exists ::env(GSR_SPLIT_TABLE)]} {
  set stream [open $::env(GSR_SLICE_LATENCY)]
  set inside [string trim [read $stream]]
  close $stream
  set split [open $::env(GSR_SPLIT_TABLE) w]
  puts $split "mode\tcorner\tport\tcontext\tdirection\tmean_clock_ps\tarrival_ps\trequired_ps\tslack_ps\tpin"
  foreach slice $slices {
    set mean [expr {[get_property [get_pins $slice/clk] arrival_max_rise] + $inside}]
    foreach port [lsort $ports] {
      set worst ""
      foreach pin [get_pins -quiet [list $slice/$port $slice/$port\[*\]]] {
        foreach edge {rise fall} {
          set slack [get_property $pin slack_max_$edge]
          set arrival [get_property $pin arrival_max_$edge]
          if {$slack eq "" || $arrival eq "" || abs($slack) > 1e6} continue
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $arrival [get_full_name $pin] [get_property $pin direction]]
          }
        }
      }
      if {$worst eq ""} continue
      lassign $worst slack arrival name direction
      puts $split [join [list $mode $corner $port $slice $direction [format %.1f $mean] \
        [format %.1f [expr {$arrival - $mean}]] [format %.1f [expr {$arrival + $slack - $mean}]] \
        [format %.1f $slack] $name] "\t"]
    }
  }
  close $split
}

# against the flat run
# Each port group is judged by its most optimistic port and context: the slack here less the flat
# slack of the same port and context, setup at the slow corner and hold at the fast one.
if {![info exists ::env(GSR_FLAT_TABLE)]} {
  puts "$failures failed"
  exit [expr {$failures > 0}]
}
if {![file readable $::env(GSR_FLAT_TABLE)]} {
  item $mode/$corner/flat 0 "cannot read $::env(GSR_FLAT_TABLE)"
  exit 1
}
set flat [dict create]
set stream [open $::env(GSR_FLAT_TABLE)]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line \t] row_mode row_corner port context setup hold
  if {$row_mode eq $mode && $row_corner eq $corner} {
    dict set flat $port $context max $setup
    dict set flat $port $context min $hold
  }
}
close $stream

set limit [expr {[info exists ::env(GSR_OPTIMISM_MAX)] ? $::env(GSR_OPTIMISM_MAX) : 3.0}]
set delay [dict get {slow max fast min typical max} $corner]
set check [dict get {max setup min hold} $delay]
set groups {
  wb_inputs {^wb_}
  al_inputs {^al_}
  rl_inputs {^rl_}
  ro_outputs {^ro_(valid|last|tri_|vtx_)}
  ro_ready {^ro_ready$}
  st_outputs {^st_}
  rst_n {^rst_n$}
}
set compare [open $::env(GSR_COMPARE_TABLE) w]
puts $compare "mode\tcorner\tcheck\tgroup\tcontext\ttop_alone_ps\tflat_ps\toptimism_ps\tport"
foreach {group pattern} $groups {
  set group_worst ""
  foreach slice $slices {
    # the group's worst slack on each side, and its most optimistic port
    set alone ""
    set flat_worst ""
    set most ""
    foreach port [lsort $ports] {
      if {![regexp $pattern $port]} continue
      set here [dict get $slacks $port $slice $delay]
      if {![dict exists $flat $port $slice $delay]} {
        item $mode/$corner/$group 0 "no flat row for $port in $slice"
        continue
      }
      set there [dict get $flat $port $slice $delay]
      if {$here eq "none" || $there eq "none"} {
        if {$here ne $there} { item $mode/$corner/$group 0 "$port in $slice: $here here, $there flat" }
        continue
      }
      if {$alone eq "" || $here < $alone} { set alone $here }
      if {$flat_worst eq "" || $there < $flat_worst} { set flat_worst $there }
      set optimism [expr {$here - $there}]
      if {$most eq "" || $optimism > [lindex $most 0]} { set most [list $optimism $port] }
    }
    if {$most eq ""} continue
    puts $compare [join [list $mode $corner $check $group $slice $alone $flat_worst \
      [format %.1f [lindex $most 0]] [lindex $most 1]] "\t"]
    if {$group_worst eq "" || [lindex $most 0] > [lindex $group_worst 0]} {
      set group_worst [list {*}$most $slice]
    }
  }
  if {$group_worst eq ""} {
    item $mode/$corner/$group 0 "no port of the group has a $check path"
    continue
  }
  lassign $group_worst optimism port slice
  item $mode/$corner/$group [expr {$optimism <= $limit}] \
    "$check at most [format %.1f $optimism] ps more optimistic than flat ($port in $slice, limit $limit ps)"
}
close $compare

puts "$failures failed"
exit [expr {$failures > 0}]
