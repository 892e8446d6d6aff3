# Slice views for the top: the LEF abstract and a Liberty model of the routed slice at one corner
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/gsr_slice/func.sdc
set_propagated_clock [all_clocks]
# The model's output tables add the top's load to each output's arrival here. A SPEF read after
# set_load keeps that load in the reduced nets, so the outputs are unloaded before the SPEF is read
# (with the SDC's 10 fF the top counted the load twice, some 25 ps at the slow corner).
set_load 0 [all_outputs]
read_spef $build/final.spef

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/gsr_slice.lef
}

report_clock_latency > $build/views_latency_$corner.rpt
# The registers' mean clock arrival from the clock pin, which the top's tree matches with its own
# registers. The Liberty view gives only the earliest and the latest register.
set arrivals [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {get_property $pin arrival_max_rise}]
set mean [open $build/gsr_slice_latency_$corner.txt w]
puts $mean [format "%.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $mean

# Liberty model
# write_timing_model takes the port slews as they are set and leaves the SDC's derates out. The top
# derates the model's delay arcs but not its checks, and its clock and input slews at the slice pins
# are far from ideal (up to some 500 ps at the end of a long wire). So the model is written at each
# point of a grid of clock and input slews, the tables are indexed by those slews, and each check is
# moved by what the derates take from its port's required time at that point.
set clock_slews {10 25 40 60 100}
set input_slews {10 25 50 100 150 200 300 400 550 700}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]

# Earliest (min) or latest (max) arrival in ps at a port's pin for one transition, or ""
proc arrival {name edge side} {
  set vertex [lindex [[sta::get_port_pin [get_ports [list $name]]] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Required time of each input's setup (max) and hold (min) paths: {port rise|fall max|min} ps
proc input_requireds {inputs} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach name $inputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set slack [get_property [get_ports [list $name]] slack_${side}_$edge]
        set time [arrival $name $edge $side]
        if {$slack eq "" || abs($slack) > 1e6 || $time eq ""} continue
        dict set found $name $edge $side [expr {$side eq "max" ? $time + $slack : $time - $slack}]
      }
    }
  }
  return $found
}

# How much earlier each output's earliest path arrives than its latest: {port rise|fall} ps
proc output_spreads {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set latest [arrival $name $edge max]
      set earliest [arrival $name $edge min]
      if {$latest ne "" && $earliest ne ""} { dict set found $name $edge [expr {$latest - $earliest}] }
    }
  }
  return $found
}

proc set_slews {clock input inputs} {
  set_input_transition $clock [get_ports clk]
  set_input_transition $input [get_ports $inputs]
}

foreach clock $clock_slews {
  foreach input $input_slews {
    set_slews $clock $input $inputs
    set derated($clock,$input) [input_requireds $inputs]
  }
}

# The writer's arcs go without derates, which the top applies to the delay arcs itself.
unset_timing_derate
set grid $build/views_grid_$corner
file mkdir $grid
foreach clock $clock_slews {
  foreach input $input_slews {
    set_slews $clock $input $inputs
    set plain($clock,$input) [input_requireds $inputs]
    if {$input == [lindex $input_slews 0]} { set spreads($clock) [output_spreads] }
    write_timing_model -scene $corner -library_name gsr_slice_$corner -cell_name gsr_slice \
      $grid/${clock}_$input.lib
  }
}

# Tables of a written model: {pin timing_type table} {index_1 values}
proc model_tables {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set tables {}
  set pin ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} continue
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index ""
      continue
    }
    if {$table eq ""} continue
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} continue
    if {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      set key [list $pin $type $table]
      if {[dict exists $tables $key]} { error "$file: two $table tables for $type of $pin" }
      dict set tables $key [list [regexp -all -inline {[-+.0-9eE]+} $index] [regexp -all -inline {[-+.0-9eE]+} $values]]
      set table ""
    }
  }
  return $tables
}

foreach clock $clock_slews {
  foreach input $input_slews {
    set tables($clock,$input) [model_tables $grid/${clock}_$input.lib]
  }
}
set first [lindex $clock_slews 0],[lindex $input_slews 0]
foreach point [array names tables] {
  if {[lsort [dict keys $tables($point)]] ne [lsort [dict keys $tables($first)]]} {
    error "the models at slews $point and $first have different arcs"
  }
}

proc row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# One table of the merged model, as the lines that replace the written one
proc merged_table {indent pin type table {early 0}} {
  global clock_slews input_slews tables derated plain spreads
  set key [list $pin $type $table]
  set rows {}
  switch -glob $type {
    setup_* - hold_* {
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      set side [expr {[string match setup_* $type] ? "max" : "min"}]
      foreach clock $clock_slews {
        set values {}
        foreach input $input_slews {
          set value [lindex [dict get $tables($clock,$input) $key] 1 0]
          if {[dict exists $derated($clock,$input) $pin $edge $side] && [dict exists $plain($clock,$input) $pin $edge $side]} {
            set shift [expr {[dict get $plain($clock,$input) $pin $edge $side] - [dict get $derated($clock,$input) $pin $edge $side]}]
            set value [expr {$side eq "max" ? $value + $shift : $value - $shift}]
          }
          lappend values $value
        }
        lappend rows [row $values]
      }
      return [list "$indent$table\(gsr_check) \{" \
        "$indent  index_1(\"[join $clock_slews {, }]\");" \
        "$indent  index_2(\"[join $input_slews {, }]\");" \
        "$indent  values([join $rows ", \\\n$indent    "]);" "$indent\}"]
    }
    *_clock_tree_path {
      set values [lmap clock $clock_slews {lindex [dict get $tables($clock,[lindex $input_slews 0]) $key] 1 0}]
      return [list "$indent$table\(gsr_clock) \{" "$indent  index_1(\"[join $clock_slews {, }]\");" \
        "$indent  values([row $values]);" "$indent\}"]
    }
    default {
      set loads [lindex [dict get $tables([lindex $clock_slews 0],[lindex $input_slews 0]) $key] 0]
      foreach clock $clock_slews {
        lassign [dict get $tables($clock,[lindex $input_slews 0]) $key] index values
        if {$index ne $loads} { error "$pin $table: the load axis differs between clock slews" }
        set edge [string range $table 5 end]
        if {$early && [string match cell_* $table] && [dict exists $spreads($clock) $pin $edge]} {
          set spread [dict get $spreads($clock) $pin $edge]
          set values [lmap value $values {expr {$value - $spread}}]
        }
        lappend rows [row $values]
      }
      return [list "$indent$table\(gsr_delay) \{" \
        "$indent  index_1(\"[join $clock_slews {, }]\");" \
        "$indent  index_2(\"[join $loads {, }]\");" \
        "$indent  values([join $rows ", \\\n$indent    "]);" "$indent\}"]
    }
  }
}

# The first grid point's model with every table replaced
set loads {}
dict for {key table} $tables($first) {
  if {[lindex $key 1] eq "rising_edge"} { set loads [lindex $table 0]; break }
}
set stream [open $grid/[string map {, _} $first].lib]
set lines [split [read $stream] \n]
close $stream
# The writer gives each output the latest of its paths alone. Each output gets a second arc from
# its earliest paths, the same tables less the spread between the two at no load. OpenSTA times max
# paths on the later arc and min paths on the earlier one; sdf_cond only keeps it from merging the
# two groups as duplicates.
set merged {}
set pin ""
set type ""
set skip 0
set depth 0
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} { set skip 0 }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^(\s*)timing\(\)} $line]} {
    set group $depth
    set early {}
  }
  if {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> indent table]} {
    lappend merged {*}[merged_table $indent $pin $type $table]
    lappend early {*}[merged_table $indent $pin $type $table 1]
    set skip 1
    continue
  }
  if {[regexp {^  (type|cell) \(} $line] && ![info exists templates_written]} {
    lappend merged \
      "  lu_table_template(gsr_check) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $input_slews {, }]\");" "  \}" \
      "  lu_table_template(gsr_delay) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $loads {, }]\");" "  \}" \
      "  lu_table_template(gsr_clock) \{" \
      "    variable_1 : input_net_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" "  \}"
    set templates_written 1
  }
  lappend merged $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[info exists group]} {
    lappend early $line
    if {[regexp {^(\s*)timing_type : (\w+);} $line -> indent type] && $type eq "rising_edge"} {
      lappend early "${indent}sdf_cond : \"early\";"
    }
    if {$depth == $group} {
      if {$type eq "rising_edge"} { lappend merged {*}$early }
      unset group
    }
  }
}
set stream [open $build/gsr_slice_$corner.lib w]
puts -nonewline $stream [join $merged \n]
close $stream
file delete -force $grid
