# Port times of gsr_top alone (GSR_SIDE top) or of its own Liberty view (GSR_SIDE view), and on the
# view side each port group against the top's
set platform $::env(PLATFORM_DIR)
set side $::env(GSR_SIDE)
set corner $::env(GSR_CORNER)
set failures 0

proc item {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] top_view/$name: $detail"
  flush stdout
  if {!$ok} { incr failures }
}

set needed [dict get {top {GSR_TOP_NETLIST GSR_TOP_SPEF GSR_SLICE_LIB GSR_SDC} view {GSR_TOP_LIB GSR_SDC GSR_TOP_TABLE}} $side]
foreach name $needed {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    item func/$corner/inputs 0 "cannot read [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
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

if {$side eq "top"} {
  # the top's netlist and SPEF, each slice a cell of its view
  read_liberty $::env(GSR_SLICE_LIB)
  read_verilog $::env(GSR_TOP_NETLIST)
  if {![link_design gsr_top]} {
    item func/$corner/link 0 "gsr_top did not link"
    exit 1
  }
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set cell [get_cells -quiet $slice]
    if {$cell eq "" || [get_property $cell ref_name] ne "gsr_slice" || [get_lib_cells -quiet -of_objects $cell] eq ""} {
      item func/$corner/link 0 "$slice is not an instance of the gsr_slice view"
      exit 1
    }
  }
  read_spef $::env(GSR_TOP_SPEF)
} else {
  # A one-instance design around the view, with the top's port names, so that the top's SDC applies
  # to it unchanged.
  read_liberty $::env(GSR_TOP_LIB)
  set view [get_lib_cells -quiet */gsr_top]
  if {[llength $view] != 1} {
    item func/$corner/link 0 "$::env(GSR_TOP_LIB) has no single cell gsr_top"
    exit 1
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$view liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {[$port is_pwr_gnd] || $name in {VDD VSS}} continue
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $::env(GSR_PORT_TABLE)]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module gsr_top_view ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  gsr_top u_top ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  if {![link_design gsr_top_view] || [get_lib_cells -quiet -of_objects [get_cells -quiet u_top]] eq ""} {
    item func/$corner/link 0 "the view's wrapper did not link ($wrapper)"
    exit 1
  }
}

# constraints as sign-off reads them
if {$::env(GSR_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(GSR_SDC)
if {$::env(GSR_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Earliest (min) or latest (max) arrival in ps at a port's pin for one transition, or ""
proc arrival {port edge side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Times at each port, counted from the clock's edge at its port. An input gives its required time
# on the far side of the SDC's driving cell (the port's arrival there plus its worst slack): the
# latest for setup, the earliest for hold. An output gives its latest and earliest arrival. A port
# without a constrained path in that direction gives none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set table [open $::env(GSR_PORT_TABLE) w]
puts $table "side\tcorner\tport\tdirection\tedge\tsetup_ps\thold_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    set row [list $side $corner $name $direction $edge]
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_$through $port -path_delay $delay]
      set time [arrival $port $edge $delay]
      if {![llength $ends] || $time eq ""} {
        lappend row none
        continue
      }
      if {$direction eq "input"} {
        set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        set time [expr {$delay eq "max" ? $time + $slack : $time - $slack}]
      }
      lappend row [format %.2f $time]
    }
    puts $table [join $row \t]
  }
}
close $table

if {$side eq "top"} {
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# against the top
proc read_table {file} {
  set rows {}
  set stream [open $file]
  foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    lassign [split $line \t] row_side row_corner port direction edge setup hold
    dict set rows $port $edge [list $direction $setup $hold $row_corner]
  }
  close $stream
  return $rows
}
set top [read_table $::env(GSR_TOP_TABLE)]
set here [read_table $::env(GSR_PORT_TABLE)]
foreach port [dict keys $top] {
  set top_corner [lindex [dict get $top $port rise] 3]
  if {$top_corner ne $corner} {
    item func/$corner/inputs 0 "$::env(GSR_TOP_TABLE) is of the $top_corner corner"
    exit 1
  }
  break
}

# Port groups of the functional SDC. The test ports are held or unused in func mode and left out, and
# rst_n has no hold check (a false path in the SDC). A port in no group and not left out fails.
set groups {
  wr_inputs {^wr[0-3]_(valid|kind|producer|key|data)$} {setup hold}
  wr_ready {^wr[0-3]_ready$} {setup hold}
  ln_inputs {^ln_(valid|count)$} {setup hold}
  ln_outputs {^ln_(ready|producer)$} {setup hold}
  out_ready {^out_ready$} {setup hold}
  out_outputs {^out_(valid|producer|last|tri_\w+|vtx_\w+)$} {setup hold}
  ahb_inputs {^(ahb_(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)|hresetn)$} {setup hold}
  ahb_outputs {^ahb_(hrdata|hreadyout|hresp)$} {setup hold}
  rst_n {^rst_n$} {setup}
}
set left_out {^(scan_en|test_mode|scan_in|scan_out)$}
set limit [expr {[info exists ::env(GSR_OPTIMISM_MAX)] ? $::env(GSR_OPTIMISM_MAX) : 3.0}]
set check [dict get {slow setup fast hold typical setup} $corner]

foreach port [lsort -unique [concat [dict keys $top] [dict keys $here]]] {
  if {![dict exists $top $port]} { item func/$corner/ports 0 "$port is a pin of the view and no port of the top" }
  if {![dict exists $here $port]} { item func/$corner/ports 0 "$port is a port of the top and no pin of the view" }
  set base [regsub {\[\d+\]$} $port ""]
  set found [regexp $left_out $base]
  foreach {group pattern checks} $groups {
    if {[regexp $pattern $base]} { set found 1 }
  }
  if {!$found} { item func/$corner/ports 0 "$port is in no port group" }
}

set compare [open $::env(GSR_COMPARE_TABLE) w]
puts $compare "corner\tcheck\tgroup\tport\tedge\tdirection\ttop_ps\tview_ps\toptimism_ps"
set column [dict get {setup 1 hold 2} $check]
foreach {group pattern checks} $groups {
  if {$check ni $checks} continue
  set worst ""
  set timed 0
  foreach port [lsort -dictionary [dict keys $top]] {
    if {![regexp $pattern [regsub {\[\d+\]$} $port ""]] || ![dict exists $here $port]} continue
    foreach edge {rise fall} {
      set direction [lindex [dict get $top $port $edge] 0]
      set there [lindex [dict get $top $port $edge] $column]
      set this [lindex [dict get $here $port $edge] $column]
      if {$there eq "none" || $this eq "none"} {
        if {$there ne $this} { item func/$corner/$group 0 "$port $edge: $check timed [expr {$there eq "none" ? "on the view only" : "in the top only"}]" }
        continue
      }
      # positive: the view lets an input arrive later (setup) or earlier (hold), or has an output
      # arrive earlier (setup) or later (hold), than the top does
      set optimism [expr {($direction eq "input") == ($check eq "setup") ? $this - $there : $there - $this}]
      puts $compare [join [list $corner $check $group $port $edge $direction $there $this [format %.2f $optimism]] \t]
      incr timed
      if {$worst eq "" || $optimism > [lindex $worst 0]} { set worst [list $optimism $port $edge] }
    }
  }
  if {$worst eq ""} {
    item func/$corner/$group 0 "no port of the group has a $check path"
    continue
  }
  lassign $worst optimism port edge
  item func/$corner/$group [expr {$optimism <= $limit}] \
    "$check at most [format %.1f $optimism] ps more optimistic than the top ($port $edge, $timed port edges, limit $limit ps)"
}
close $compare

puts "$failures failed"
exit [expr {$failures > 0}]
