# A copy of a Liberty view with the delay or constraint tables of one pin's arcs of one type moved by
# a number of ps:
#   tclsh impl_top_view_fault.tcl SOURCE TARGET PIN TIMING_TYPE SHIFT [SDF_COND]
# With SDF_COND only the arc of that sdf_cond is moved, without it only an arc that has none.
lassign $argv source target pin type shift condition

set stream [open $source]
set lines [split [read $stream] \n]
close $stream

set current ""
set arc_type ""
set arc_condition ""
set table ""
set inside 0
set moved 0
set out {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> current
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc_type ""
    set arc_condition ""
  }
  regexp {^\s*timing_type : (\w+);} $line -> arc_type
  regexp {^\s*sdf_cond : "([^"]*)";} $line -> arc_condition
  regexp {^\s*(\w+)\(\w*\) \{} $line -> table
  if {[regexp {^\s*values\(} $line] && $current eq $pin && $arc_type eq $type && $arc_condition eq $condition
      && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
    set inside 1
    incr moved
  }
  if {$inside} {
    set parts [split $line \"]
    for {set i 1} {$i < [llength $parts]} {incr i 2} {
      lset parts $i [join [lmap value [split [lindex $parts $i] ,] {format %.5f [expr {[string trim $value] + $shift}]}] {, }]
    }
    set line [join $parts \"]
    if {[string match *)\;* $line]} { set inside 0 }
  }
  lappend out $line
}

if {!$moved} {
  puts stderr "no $type arc[expr {$condition eq "" ? "" : " with sdf_cond $condition"}] of $pin in $source"
  exit 1
}
set stream [open $target w]
puts -nonewline $stream [join $out \n]
close $stream
puts "$target: $moved tables of the $type arc of $pin moved by $shift ps"
