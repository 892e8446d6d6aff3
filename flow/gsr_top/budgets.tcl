# Slice port budgets as the top's own constraints, for the flow's repairs only
# The top's sign-off times the slices by their views, which hand the release stream over some 50 ps
# before the budget, and a top repaired against the views spent that margin (run T23g: up to 648 ps of
# the north pair's 600 ps). So in the flow each slice pin also gets its budget from the slice's
# functional constraints: an output leaves the slice as late as its budget lets it and an input is
# needed by the time its budget gives. They count from the top's registers' mean clock, as the top's
# port budgets do. The trunk taps hold that mean within a few ps of each slice's own (7_cts.log), and
# a reference inside a slice would need its insertion delay, which differs by corner while one set of
# constraints serves both. Sign-off and flat timing never read this file.
# The test ports belong to shift mode. rst_n reaches the slices both from its distribution register
# and straight from the port, whose asynchronous assertion the top's constraints bound by a max_delay
# without clock latency, which a budget at the pin would break; its budget is left to the checks.
# budgets from the slice's functional constraints: {direction bound delay pattern}
proc slice_budgets {} {
  set budgets {}
  set file [open $::env(GSR_ROOT)/flow/gsr_slice/func.sdc]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} continue
    if {![regexp {^\s*set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]\s*$} \
      $line - direction bound delay patterns]} {
      error "GSR budgets: cannot read '$line'"
    }
    foreach pattern $patterns {
      if {$pattern in {scan_en test_mode scan_in scan_out rst_n}} continue
      lappend budgets [list $direction $bound $delay $pattern]
    }
  }
  close $file
  if {[llength $budgets] < 20} { error "GSR budgets: only [llength $budgets] budgets read" }
  return $budgets
}

set period 889.0
set setup_uncertainty 27.0
set hold_uncertainty 8.0
set reference [at_mean_arrival clk]
set constrained 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach budget [slice_budgets] {
    lassign $budget direction bound delay pattern
    set pins [get_pins -quiet [list $slice/$pattern $slice/$pattern\[*\]]]
    if {![llength $pins]} { error "GSR budgets: no pin $slice/$pattern" }
    # An output of the slice starts a top path as late as the slice may hand it over; an input ends
    # one when the slice needs it. The top's own uncertainty is counted back out.
    if {$direction eq "output"} {
      if {$bound eq "max"} {
        set value [expr {$period - $setup_uncertainty - $delay}]
      } else {
        set value [expr {$hold_uncertainty - $delay}]
      }
      set_input_delay {*}$reference -$bound $value $pins
    } else {
      if {$bound eq "max"} {
        set value [expr {$period - $setup_uncertainty - $delay}]
      } else {
        set value [expr {$hold_uncertainty - $delay}]
      }
      set_output_delay {*}$reference -$bound $value $pins
    }
    incr constrained [llength $pins]
  }
}
set counted [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference end]] : "the ideal clock"}]
puts "GSR: slice budgets on $constrained pin bounds, counted from $counted"
