# Output merge held between the two pairs' release pins during global placement
# The merge takes the release streams of all four slices and drives the output port on the south
# edge. Placed freely, its cells spread along the whole spine (run T20i). Held in the spine's south
# part (runs T22 to T23g), its select and output registers sat 150 to 200 um from the north pair's
# release pins, and the top took up to 648 ps of the north pair's 600 ps release-stream budget. The
# box now straddles the midpoint between the pairs' release pins (the south half of each slice's
# spine edge), 50 um tall, so both pairs fly about as far. The output port on the south edge takes
# the longer wire after the output register, which has 506 ps less its clock-to-output there (356 ps
# of the period are outside the block). A lane of 5 um beside each slice stays free for repeaters.
# The group is taken off again after global placement: the timing repair's new buffers join no
# group, and with the group in place legalisation found no site for 74 of them (run T21c, DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr {[[[$block findInst u_slice2] getBBox] xMax] / double($dbu)}]
set spine_x1 [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
# centre of the south half of a slice's spine edge, where its release pins stand
proc release_pins_y {slice} {
  set box [[[ord::get_db_block] findInst $slice] getBBox]
  return [expr {(3.0 * [$box yMin] + [$box yMax]) / 4.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set south_pins [release_pins_y u_slice2]
set north_pins [release_pins_y u_slice0]
set middle [expr {($south_pins + $north_pins) / 2.0}]
set merge_box [list [expr {$spine_x0 + 5.0}] [expr {$middle - 25.0}] [expr {$spine_x1 - 5.0}] [expr {$middle + 25.0}]]

set merge_region [odb::dbRegion_create $block merge_region]
$merge_region setRegionType INCLUSIVE
odb::dbBox_create $merge_region {*}[lmap value $merge_box {expr {round($value * $dbu)}}]
set merge_group [odb::dbGroup_create $merge_region merge_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_merge/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $merge_group addInst $inst
    incr members
  }
}
lassign $merge_box x0 y0 x1 y1
puts [format "GSR: %d merge cells held in x %.1f to %.1f um, y %.1f to %.1f um" $members $x0 $x1 $y0 $y1]
