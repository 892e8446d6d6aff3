# Output merge held in the south part of the spine during global placement
# The merge takes the release streams of all four slices and drives the output port on the south
# edge. Placed freely, its cells spread along the whole spine (run T20i), so the paths from the north
# pair's ro_valid and the ready registers' clock branch ran the length of the die. The box lies
# between the south pair's release pins and the channel under the north pair, with a lane of 5 um
# beside each slice for the repeaters of the write and release requests to the south pair. The group
# is taken off again after global placement: the timing repair's new buffers join no group, and
# with the group in place legalisation found no site for 74 of them (run T21c, DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [expr {[[[$block findInst u_slice2] getBBox] xMax] / double($dbu)}]
set spine_x1 [expr {[[[$block findInst u_slice3] getBBox] xMin] / double($dbu)}]
set merge_box [list [expr {$spine_x0 + 5.0}] 15.0 [expr {$spine_x1 - 5.0}] 140.0]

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
