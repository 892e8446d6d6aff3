# Worst setup (slow) or hold (fast) slack of each slice port group, the slice alone on its final database
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $::env(GSR_SLICE_DB)
set ::clock_tree_built 1
read_sdc $::env(GSR_SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GSR_SLICE_SPEF)

set delay [expr {$corners eq "slow" ? "max" : "min"}]
set table [open $::env(GSR_SLICE_PORT_TABLE) w]
puts $table "corner\tport\tslack_ps"
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [regsub {\[\d+\]$} [get_full_name $port] ""]
  if {[regexp {^(wb|al|rl|ro|st)_|^rst_n$} $name] && $name ni $ports} { lappend ports $name }
}
foreach name [lsort $ports] {
  set objects {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regsub {\[\d+\]$} [get_full_name $port] ""] eq $name} { lappend objects $port }
  }
  set direction [get_property [lindex $objects 0] direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $objects -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $objects -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    puts "no constrained path for $name"
    exit 1
  }
  puts $table [format "%s\t%s\t%.1f" $corners $name [get_property [lindex $paths 0] slack]]
}
close $table
