# Bad input for the idle-power check: the idle window's activity with every clock gate stuck open
# sta -no_init -exit impl_idle_fault.tcl, with PLATFORM_DIR, GSR_TOP_NETLIST, GSR_SLICE_NETLIST, GSR_SDC,
# GSR_ACTIVITY (the idle table) and GSR_FAULT_OUT (the copy) set.
# Each integrated clock gate's output and the clock network behind it (tree buffers and inverters, dummy
# loads, the clock pins of the flops and macros) take the toggles and duty of the gate's clock for the
# whole window, which is what a gate-level run with every enable stuck at 1 would show there. Data pins
# keep their idle activity. The copy keeps the table's own pin paths, so every edit lands on a pin that
# the check annotates. The fault is put in the activity, so that it needs no second gate-level build.
set platform $::env(PLATFORM_DIR)

# libraries and both netlists, as the check reads them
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
read_sdc $::env(GSR_SDC)

# the idle table, and the line of each leaf pin
set stream [open $::env(GSR_ACTIVITY)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {![regexp {^# window_ps (\d+)$} [lindex $lines 0] -> window_ps]} { error "$::env(GSR_ACTIVITY): no window on the first line" }
set line_of [dict create]
set index 0
foreach line $lines {
  set pin [sta::find_pin [lindex [split $line \t] 0]]
  if {$index && $pin ne "NULL" && ![get_property $pin is_hierarchical]} { dict set line_of $pin $index }
  incr index
}

# each gate's output and the clock pins in its fan-out, at its clock's rate
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} { error "no clock gates in the netlists" }
set clock_pins [dict create]
foreach gate $gates {
  set gclk [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set clk [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clocks [get_property $clk clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $clk] has [llength $clocks] clocks" }
  set clock [lindex $clocks 0]
  # period and waveform in seconds
  set period [$clock period]
  lassign [$clock waveform] rise fall
  set activity [list [expr {round(2.0 * $window_ps * 1e-12 / $period)}] [expr {round($window_ps * ($fall - $rise) / $period)}]]
  dict set clock_pins $gclk $activity
  foreach pin [get_fanout -from $gclk -flat] {
    if {[sta::is_clock $pin]} { dict set clock_pins $pin $activity }
  }
}
set opened 0
set missing 0
dict for {pin activity} $clock_pins {
  if {![dict exists $line_of $pin]} {
    incr missing
    continue
  }
  set index [dict get $line_of $pin]
  lset lines $index [join [list [lindex [split [lindex $lines $index] \t] 0] {*}$activity] \t]
  incr opened
}

set out [open $::env(GSR_FAULT_OUT) w]
puts $out [join $lines \n]
close $out
set rates [lsort -unique [dict values $clock_pins]]
puts "[llength $gates] clock gates stuck open: $opened pins of their outputs and clock networks at clock rate\
  ($missing not in the table), toggles and time high in [expr {$window_ps / 1000.0}] ns: [join $rates {, }];\
  $::env(GSR_FAULT_OUT)"
if {!$opened} { exit 1 }
