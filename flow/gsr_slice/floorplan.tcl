# gsr_slice floorplan: fixed outline, ring banks on the outer edge, pins on the spine edge
source $::env(GSR_ROOT)/flow/common/open.tcl

read_verilog $build/1_synth.v
link_design gsr_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# core size
# The outline is fixed at RTL freeze: the synthesized cells and macros of run S23 at 53%, a core of
# 100.602 x 168.210 um. A netlist that no longer fits at 53% is reported, never given a larger core.
set width 100.602
set height 168.210
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set ring_master [[ord::get_db] findMaster fakeram_256x128]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
puts [format "GSR: cell and macro area %.1f um2, core %.3f x %.3f um (1:%.2f), %.1f%% of the core" \
  $area $width $height [expr {$height / $width}] [expr {100 * $area / ($width * $height)}]]
if {$area > 0.535 * $width * $height} {
  puts "GSR: the netlist takes more than 53% of the fixed core"
}

# The die stands 2 rows above and below the core, so that the outer supply rails keep their vias.
set edge [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width [expr {$height + 2 * $edge}]] \
  -core_area [list 0 $edge $width [expr {$height + $edge}]]
source $platform/openRoad/make_tracks.tcl

# ring banks
# Two columns of two against the east edge (within the 48 nm grid below), pins (west edge, M4) facing the spine. The position banks
# form the north row and the attribute banks the south row, so each half of the record bus stays in
# its half of the slice. The channel between the columns carries the outer column's pins.
# Every SRAM origin stands on the 48 nm grid of the M4 and M5 tracks (offset 12 nm, pitch 48 nm):
# the SRAMs' M4 pins then lie on M4 tracks and an M5 track crosses each pin. Off that grid the router
# reaches the pins only off track, which left the markers of runs S18 and S21 at the pin edges.
set macro_grid 0.048
proc on_grid {value direction} {
  set steps [expr {$value / $::macro_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $::macro_grid}]
}
set channel 8.0
set outer_x [on_grid [expr {$width - $ring_width}] down]
set columns [list [on_grid [expr {$outer_x - $channel - $ring_width}] down] $outer_x]
set rows [dict create u_position [on_grid [expr {$edge + $height - $ring_height}] down] \
  u_attribute [on_grid $edge up]]
if {[dict get $rows u_position] < [dict get $rows u_attribute] + $ring_height} {
  error "GSR: the ring banks of a column overlap on the 48 nm grid"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_pair\\?\[(\d+)\\?\]\.(u_\w+)} [$inst getName] -> pair half
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $pair] [dict get $rows $half]] -orientation R0 -exact
}

# pins
# Every pin is on the west edge on M4, in the order of the data flow: events and writes from the north
# end of the spine at the top, allocation and release requests towards the middle, the clock at the
# middle, the release stream in the south half.
set pin_pitch 0.048

# place_pin takes the pin's centre, so a 0.24 um pin starts at the die edge with its centre at 0.12.
set pin_x 0.120
set north_groups {st_* wb_key wb_valid wb_kind wb_context wb_data al_* rl_* rst_n scan_en test_mode scan_in}
set south_groups {ro_ready ro_valid ro_last ro_tri_* ro_vtx_valid ro_vtx_slot ro_vtx_data scan_out}

# Ports of a group in bit order, the lowest bit nearest the middle
proc group_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set north {}
foreach group $north_groups {
  set north [concat $north [lreverse [group_ports $group]]]
}
set south {}
foreach group $south_groups {
  set south [concat $south [group_ports $group]]
}

set middle [expr {$edge + $height / 2}]
set margin 1.0
set tracks_north [expr {int(($edge + $height - $middle - 2 * $margin) / $pin_pitch)}]
set tracks_south [expr {int(($middle - $edge - 2 * $margin) / $pin_pitch)}]
set step_north [expr {max(1, $tracks_north / [llength $north])}]
set step_south [expr {max(1, $tracks_south / [llength $south])}]
set first_track [expr {int(ceil($middle / $pin_pitch))}]
place_pin -pin_name clk -layer M4 -location [list $pin_x [expr {$first_track * $pin_pitch + 0.012}]] -pin_size {0.240 0.024}
set track [expr {int(($edge + $height - $margin) / $pin_pitch)}]
foreach name $north {
  place_pin -pin_name $name -layer M4 -location [list $pin_x [expr {$track * $pin_pitch + 0.012}]] -pin_size {0.240 0.024}
  incr track -$step_north
}
set track [expr {$first_track - $step_south}]
foreach name $south {
  place_pin -pin_name $name -layer M4 -location [list $pin_x [expr {$track * $pin_pitch + 0.012}]] -pin_size {0.240 0.024}
  incr track -$step_south
}

# tag ways
# Stacked beside the vertex key pins, a channel's width in from the edge so that the key registers and
# the compare logic sit between the pins and the ways.
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set key_y {}
foreach port [get_ports wb_key*] {
  set pin [[$block findBTerm [get_full_name $port]] getBPins]
  lappend key_y [expr {[[lindex [$pin getBoxes] 0] yMin] / double($dbu)}]
}
set tag_gap [expr {2 * $row_height}]
set stack [expr {4 * $tag_height + 3 * $tag_gap}]
set tag_top [expr {min($edge + $height - $margin, ([tcl::mathfunc::max {*}$key_y] + [tcl::mathfunc::min {*}$key_y] + $stack) / 2)}]
set tag_x [on_grid 12.0 down]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  regexp {g_way\\?\[(\d+)\\?\]} [$inst getName] -> way
  set y [on_grid [expr {$tag_top - ($way + 1) * $tag_height - $way * $tag_gap}] down]
  place_macro -macro_name [$inst getName] -location [list $tag_x $y] -orientation R0 -exact
}

# keep-outs and taps
# Rows stop 2 um short of every macro. The bank channel has no rows: it carries the outer column's
# wires, and with logic in it the outer banks' read and write buffers crowd there beyond legalising.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set channel_left [expr {round(([lindex $columns 0] + $ring_width) * $dbu)}]
set channel_right [expr {round([lindex $columns 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

write_db $build/2_floorplan.odb
