# Constraint and supply checks of a placed level in one mode (GSR_MODE), read as sign-off reads them
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/5_global.odb
set mode $::env(GSR_MODE)
set sdc [expr {[info exists ::env(GSR_SDC)] ? $::env(GSR_SDC) : "$::env(GSR_ROOT)/flow/$level/$mode.sdc"}]
read_sdc $sdc
source $platform/setRC.tcl
set failures 0

# every endpoint constrained, one clock each, no loop
# In shift mode the clock gates' SE is held at 1, and OpenSTA then passes no clock edge through an
# ASAP7 ICG: the gated registers read as unclocked and unconstrained. That mode is checked here for
# port delays, clocks and loops only; sign-off times the gated registers in it.
set checks {}
if {$mode eq "shift"} {
  set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
}
if {![check_setup -verbose {*}$checks]} {
  puts "FAIL constraints/$mode: check_setup reports the items above"
  incr failures
}

# macros placed, fixed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName]: [$inst getPlacementStatus] at [$box xMin] [$box yMin]"
    incr failures
  }
  foreach other $macros {
    set rect [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
        [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      puts "FAIL macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# every supply pin on its net, and each net one connected grid
# Cells are not in rows yet after global placement, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  }
}

puts "GSR: $failures failed in $mode mode"
if {$failures} { exit 1 }
