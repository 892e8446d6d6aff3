# Candidate edits for a level's routed-database ECO list (flow/LEVEL/eco_route.tcl), read from a
# sign-off run's own database and SPEF at one corner (one corner a session, as sign-off times them).
# Setup: every combinational RVT cell on a path that misses setup becomes a swap to its LVT twin. Hold: every
# endpoint with less than 2 ps of hold slack gets a buffer ahead of it, if its setup slack at
# the slow corner (GSR_PICK_SETUP, a file this script writes in its slow session) leaves room.
# The lines it prints are candidates; the list that the flow applies is written from them.
#
# GSR_PICK_OUT       sign-off output folder (layout/final.odb, parasitics/CORNER.spef)
# GSR_PICK_CORNER    SS or FF
# GSR_PICK_MODE      func or shift
# GSR_PICK_SETUP     file of endpoint setup slack (written at SS, read at FF)

set platform $::env(PLATFORM_DIR)
set level $::env(GSR_LEVEL)
set out $::env(GSR_PICK_OUT)
set corner $::env(GSR_PICK_CORNER)
set mode $::env(GSR_PICK_MODE)
set process [dict get {SS SS FF FF TT TT} $corner]

# libraries of the corner
foreach vt {RVT LVT} {
  set dir $platform/lib/NLDM
  foreach lib [list \
    $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    # sign-off's own copy where it keeps one (its clock gates' views)
    if {[file exists $out/liberty$lib]} { set lib $out/liberty$lib }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
if {$level eq "gsr_top"} {
  set role [dict get {SS slow FF fast TT typical} $corner]
  read_liberty $::env(GSR_ROOT)/build/gsr_slice/gsr_slice_$role.lib
}

read_db $out/layout/final.odb
# the SPEF's own divider, as sign-off reads it, or escaped names miss their nets
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/$mode.sdc
set_propagated_clock [all_clocks]

proc swap_name {master} { string map {_ASAP7_75t_R _ASAP7_75t_L} $master }

if {$corner eq "SS"} {
  # the failing paths as the timer reports them; each line of a cell's output names it and its master
  set report [file join [pwd] pick_setup_$mode.rpt]
  report_checks -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 > $report
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^Endpoint:} $text]
  puts "GSR PICK: $count setup endpoints below 0 at $corner $mode"
  set swaps [dict create]
  # Only combinational outputs: a faster flop or clock gate would move the clock-to-output of scan
  # paths and the gated clocks, which hold depends on.
  foreach {line name pin master} [regexp -all -inline -line {^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/(\w+)\s+\((\w+_ASAP7_75t_R)\)} $text] {
    if {$pin ni {Y CON SN}} continue
    dict set swaps $name $master
  }
  dict for {name master} $swaps { puts "GSR PICK swap {$name} $master [swap_name $master]" }

  # Port registers clocked far from the mean: the pin moves up its own branch of the tree, to the
  # net whose driver's output is nearest the mean less a few ps of wire. Clock gates end the walk, so
  # a register keeps its gate.
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex $means 1]
  set block [ord::get_db_block]
  set ports_in [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
  set ports_in [get_ports $ports_in]
  dict for {pin corners} $pins {
    set time [lindex $corners 1]
    if {abs($time - $mean) < 40e-12} continue
    set full [sta::get_full_name $pin]
    set cell [file dirname $full]
    set port_path 0
    foreach data [lmap name {D SI ENA} { sta::find_pin $cell/$name }] {
      if {$data eq "NULL" || $data eq ""} continue
      if {[llength [find_timing_paths -from $ports_in -to $data -path_delay max]]} { set port_path 1 }
    }
    foreach out [lmap name {QN Q} { sta::find_pin $cell/$name }] {
      if {$out eq "NULL" || $out eq ""} continue
      if {[llength [find_timing_paths -through $out -to [all_outputs] -path_delay max]]} { set port_path 1 }
    }
    if {!$port_path} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set best ""
    set best_error [expr {abs($time - $mean)}]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
      if {$driver eq ""} break
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} break
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      set sta_pin [sta::find_pin [$input getName]]
      set arrival [expr {([get_property $sta_pin arrival_min_rise] + [get_property $sta_pin arrival_max_rise]) / 2 * 1e-12}]
      if {abs($arrival + 5e-12 - $mean) < $best_error} { set best [$net getName]; set best_error [expr {abs($arrival + 5e-12 - $mean)}] }
    }
    puts [format "GSR PICK clock {%s} %s at %.1f ps, mean %.1f ps, left %.1f ps" $full $best \
      [expr {$time * 1e12}] [expr {$mean * 1e12}] [expr {$best_error * 1e12}]]
  }

  # endpoint setup slack for the fast session's hold picks
  set file [open $::env(GSR_PICK_SETUP) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    puts $file "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $file
} else {
  set room [dict create]
  if {[file exists $::env(GSR_PICK_SETUP)]} {
    set file [open $::env(GSR_PICK_SETUP)]
    foreach {pin slack} [read $file] { dict set room $pin $slack }
    close $file
  }
  set ends [find_timing_paths -path_delay min -slack_max 2 -group_path_count 10000 -endpoint_path_count 1]
  puts "GSR PICK: [llength $ends] hold endpoints below 2 ps at $corner $mode"
  foreach path $ends {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    # setup slack below 200 ps at SS is listed by the slow session; no entry means more room
    set setup [expr {[dict exists $room $pin] ? [dict get $room $pin] : "over 200 ps"}]
    puts "GSR PICK hold {$pin} slack $slack setup $setup"
  }
}
