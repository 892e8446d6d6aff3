# Views of a hardened level for the level above: the LEF abstract and a Liberty model of the routed
# block at one corner
source $::env(GSR_ROOT)/flow/common/open.tcl

# A trial can take another database and SPEF and write elsewhere; the flow sets none of these.
set database [expr {[info exists ::env(GSR_VIEWS_DB)] ? $::env(GSR_VIEWS_DB) : "$build/final.odb"}]
set parasitics [expr {[info exists ::env(GSR_VIEWS_SPEF)] ? $::env(GSR_VIEWS_SPEF) : "$build/final.spef"}]
set out [expr {[info exists ::env(GSR_VIEWS_OUT)] ? $::env(GSR_VIEWS_OUT) : $build}]

read_db $database
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
set_propagated_clock [all_clocks]
# The model's output tables add the load above to each output's arrival here. A SPEF read after
# set_load keeps that load in the reduced nets, so the outputs are unloaded before the SPEF is read
# (with the slice SDC's 10 fF the top counted the load twice, some 25 ps at the slow corner). The
# inputs are unloaded too, since the writer adds a port's load to its pin capacitance (the top's
# set_load on out_* also takes the input out_ready).
set_load 0 [all_outputs]
set_load 0 [all_inputs]
read_spef $parasitics

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

report_clock_latency > $out/views_latency_$corner.rpt
# The registers' mean clock arrival from each clock pin, which the level above matches with its own
# registers. The Liberty view gives only the earliest and the latest register. A hardened block
# inside is left out, since its clock pin is no register and its own file gives its mean. The core
# clock's file keeps the plain name (LEVEL_latency_CORNER.txt), any other clock's names the clock.
set hardened {gsr_slice}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {[get_name [[$pin instance] cell]] ni $hardened} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  set file [expr {$name eq "clk" ? "${level}_latency_$corner.txt" : "${level}_${name}_latency_$corner.txt"}]
  set mean [open $out/$file w]
  puts $mean [format "%.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $mean
}

# Liberty model
# write_timing_model takes the port slews as they are set and leaves the SDC's derates out. The
# level above derates the model's delay arcs but not its checks, and its clock and input slews at
# the pins are far from ideal (up to some 500 ps at the end of a long wire). So the model is written
# at each point of a grid of clock and input slews, the tables are indexed by those slews, and each
# check is moved by what the derates take from its port's required time at that point. Every clock
# port takes the same clock slew.
set clock_slews {10 25 40 60 100}
set input_slews {10 25 50 100 150 200 300 400 550 700}
set inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set name
}]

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

# Inputs whose setup is bounded by a path delay exception without clock latency (the top's rst_n):
# {port rise|fall} bound in ps, the worst path's required time plus its setup. The writer's check
# counts the capturing register's clock latency, which such a bound leaves out, so the check is set
# from the bound instead. A bound that moves with the derates counts the latency, and stops the
# session.
proc delay_bounds {inputs} {
  set found {}
  foreach name $inputs {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_from [get_ports [list $name]] -path_delay max -sort_by_slack] 0]
      if {$end ne "" && [$end is_path_delay]} {
        dict set found $name $edge [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
      }
    }
  }
  return $found
}

proc set_slews {clock input inputs} {
  global clock_ports
  set_input_transition $clock [get_ports $clock_ports]
  set_input_transition $input [get_ports $inputs]
}

foreach clock $clock_slews {
  foreach input $input_slews {
    set_slews $clock $input $inputs
    set derated($clock,$input) [input_requireds $inputs]
  }
}
set_slews [lindex $clock_slews 0] [lindex $input_slews 0] $inputs
set bounds [delay_bounds $inputs]

# The writer's arcs go without derates, which the top applies to the delay arcs itself.
unset_timing_derate
set_slews [lindex $clock_slews 0] [lindex $input_slews 0] $inputs
dict for {name edges} [delay_bounds $inputs] {
  dict for {edge bound} $edges {
    if {![dict exists $bounds $name $edge] || abs([dict get $bounds $name $edge] - $bound) > 0.01} {
      error "$name $edge: the path delay bound moves with the derates, so it counts clock latency"
    }
  }
}
set grid $out/views_grid_$corner
file mkdir $grid
foreach clock $clock_slews {
  foreach input $input_slews {
    set_slews $clock $input $inputs
    set plain($clock,$input) [input_requireds $inputs]
    if {$input == [lindex $input_slews 0]} { set spreads($clock) [output_spreads] }
    write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
      $grid/${clock}_$input.lib
  }
}

# Tables of a written model: {pin related_pin timing_type table} {index_1 values}
proc model_tables {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      continue
    }
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} continue
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index ""
      continue
    }
    if {$table eq ""} continue
    if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} continue
    if {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      set key [list $pin $related $type $table]
      if {[dict exists $tables $key]} { error "$file: two $table tables for $type of $pin from $related" }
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
proc merged_table {indent pin related type table {early 0}} {
  global clock_slews input_slews tables derated plain spreads bounds
  set key [list $pin $related $type $table]
  set rows {}
  switch -glob $type {
    setup_* - hold_* {
      set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
      set side [expr {[string match setup_* $type] ? "max" : "min"}]
      foreach clock $clock_slews {
        set values {}
        foreach input $input_slews {
          set value [lindex [dict get $tables($clock,$input) $key] 1 0]
          if {$side eq "max" && [dict exists $bounds $pin $edge]} {
            set value [expr {[dict get $bounds $pin $edge] - [dict get $derated($clock,$input) $pin $edge max]}]
          } elseif {[dict exists $derated($clock,$input) $pin $edge $side] && [dict exists $plain($clock,$input) $pin $edge $side]} {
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
    rising_edge {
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
    default {
      error "$pin: no merge for $type arcs, whose tables are not indexed by the clock slew alone"
    }
  }
}

# The first grid point's model with every table replaced
set loads {}
dict for {key table} $tables($first) {
  if {[lindex $key 2] eq "rising_edge"} { set loads [lindex $table 0]; break }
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
set related ""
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
    set related ""
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> indent table]} {
    lappend merged {*}[merged_table $indent $pin $related $type $table]
    lappend early {*}[merged_table $indent $pin $related $type $table 1]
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
set stream [open $out/${level}_$corner.lib w]
puts -nonewline $stream [join $merged \n]
close $stream
file delete -force $grid
