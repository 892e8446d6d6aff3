# Bad inputs for flat timing: a slice SPEF without the tag store's nets and a clock cut to 400 ps
# tclsh impl_flat_faults.tcl SLICE_SPEF SDC FAULT_DIR
lassign $argv spef sdc folder

# Every D_NET of u_tag is dropped with its sections, up to its *END.
# Sign-off's SPEF names its nets by *NAME_MAP index (*D_NET *352), the placement estimate by name, so
# an index is looked up in the map before the name is matched.
set source [open $spef]
set target [open $folder/slice_no_tag.spef w]
set names [dict create]
set mapping 0
set nets 0
set dropped 0
set skip 0
while {[gets $source line] >= 0} {
  if {[string match {\**} $line] && ![string match {\*[0-9]*} $line]} {
    set mapping [expr {$line eq "*NAME_MAP"}]
  } elseif {$mapping && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  }
  if {[regexp {^\*D_NET (\S+)} $line -> net]} {
    incr nets
    if {[dict exists $names $net]} { set net [dict get $names $net] }
    set skip [string match {u_tag/*} [string map {\\ ""} $net]]
    if {$skip} { incr dropped }
  }
  if {!$skip} { puts $target $line }
  if {$skip && $line eq "*END"} { set skip 0 }
}
close $source
close $target
puts "$dropped of $nets nets (those of u_tag) left out of $folder/slice_no_tag.spef"

set source [open $sdc]
set text [read $source]
close $source
if {![regsub {create_clock -name clk -period 889 } $text {create_clock -name clk -period 400 } text]} {
  puts "no 889 ps clk in $sdc"
  exit 1
}
set target [open $folder/func_400ps.sdc w]
puts -nonewline $target $text
close $target
if {!$dropped} { exit 1 }
