# Standard-cell power of gsr_top with its four slices in one activity window, at the typical corner
# Inputs come from the environment: GSR_TOP_NETLIST, GSR_SLICE_NETLIST, GSR_TOP_SPEF, GSR_SLICE_SPEF,
# GSR_SDC, GSR_ACTIVITY (a table from saif_window.tcl), GSR_POWER_OUT (figures for the ratio).
set platform $::env(PLATFORM_DIR)
set coverage_limit 98.0

# libraries at TT
# Every threshold flavour is read, since repair may use any of them.
set dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach lib [list \
      $dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib] {
    read_liberty $lib
  }
}
read_liberty $dir/fakeram_256x128.lib
read_liberty $dir/fakeram7_64x28.lib

read_verilog $::env(GSR_TOP_NETLIST)
read_verilog $::env(GSR_SLICE_NETLIST)
link_design gsr_top
set references [lsort -unique [lmap cell [get_cells -hierarchical *] { get_property $cell ref_name }]]
set unknown [lmap reference $references {
  expr {$reference eq "gsr_slice" || [llength [get_lib_cells -quiet */$reference]] ? [continue] : $reference}
}]
if {[llength $unknown]} { error "no Liberty for [llength $unknown] cells: [lrange $unknown 0 9]" }

# parasitics as in flat timing
read_spef $::env(GSR_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(GSR_SLICE_SPEF)
}
read_sdc $::env(GSR_SDC)

# activity of every leaf pin from the simulation window
# Lines that name no leaf pin are the nets of the hierarchy and the cell models' own internal signals.
set stream [open $::env(GSR_ACTIVITY)]
gets $stream header
if {![regexp {^# window_ps (\d+)$} $header -> window_ps]} { error "$::env(GSR_ACTIVITY): no window on the first line" }
set window_s [expr {$window_ps * 1e-12}]
set annotated [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] path toggles high_ps
  set pin [sta::find_pin $path]
  if {$pin eq "NULL" || [get_property $pin is_hierarchical]} continue
  sta::set_power_pin_activity $pin [expr {$toggles / $window_s}] [expr {double($high_ps) / $window_ps}]
  dict set annotated $pin 1
}
close $stream

# coverage of the leaf pins that carry power
set leaf_pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  incr leaf_pins
  if {![dict exists $annotated $pin]} { lappend missing [get_full_name $pin] }
}
set coverage [expr {100.0 * ($leaf_pins - [llength $missing]) / $leaf_pins}]
puts [format "activity: %d of %d leaf pins from the simulation (%.2f%%), window %.1f ns" \
  [expr {$leaf_pins - [llength $missing]}] $leaf_pins $coverage [expr {$window_ps / 1000.0}]]
if {[llength $missing]} {
  set by_name [dict create]
  foreach pin $missing {
    dict incr by_name "[get_property [get_cells -of_objects [get_pins $pin]] ref_name]/[regsub {\[\d+\]$} [lindex [split $pin /] end] {}]"
  }
  puts "not annotated, by cell and pin: [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_name] 0 19]"
}

# power by group; macros and pads are not standard cells
report_power -digits 5 > $::env(GSR_POWER_OUT).rpt
set stream [open $::env(GSR_POWER_OUT).rpt]
set text [read $stream]
close $stream
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group line in the power report"
  }
  dict set figures $group $total
}
set cells_w [expr {[dict get $figures Total] - [dict get $figures Macro] - [dict get $figures Pad]}]

# where report_power took each leaf pin's activity from
# On the clock network ahead of the gates it takes the clock's own rate from the constraints whatever
# the table says ("clock"); a table line counts only where its propagation reaches the pin ("user").
set origins [dict create user 0 clock 0 propagated 0 constant 0 unknown 0]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts [format "activity used: %d pins from the table, %d from the clock definitions, %d propagated, %d constant, %d none" \
  [dict get $origins user] [dict get $origins clock] [dict get $origins propagated] [dict get $origins constant] \
  [dict get $origins unknown]]
set out [open $::env(GSR_POWER_OUT) w]
puts $out [list coverage $coverage leaf_pins $leaf_pins window_ns [expr {$window_ps / 1000.0}] cells_w $cells_w \
  sequential_w [dict get $figures Sequential] combinational_w [dict get $figures Combinational] \
  clock_w [dict get $figures Clock] macro_w [dict get $figures Macro]]
close $out
puts [format "standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW not counted" \
  [expr {$cells_w * 1e3}] [expr {[dict get $figures Sequential] * 1e3}] [expr {[dict get $figures Combinational] * 1e3}] \
  [expr {[dict get $figures Clock] * 1e3}] [expr {[dict get $figures Macro] * 1e3}]]
if {$coverage < $coverage_limit} {
  puts [format "activity covers %.2f%% of the leaf pins, below %.0f%%" $coverage $coverage_limit]
  exit 1
}
