# Bad input for the floorplan check: a placed slice with three faults that the check must report.
# Writes GSR_FAULT_DB from GSR_CHECK_DB.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_db $::env(GSR_CHECK_DB)
set block [ord::get_db_block]

# an outer ring bank turned away from the spine
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set bank $inst }
}
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# a write pin moved to the south half
set bpin [lindex [[$block findBTerm wb_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 2000 240 2024

# a scan flop taken off the chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(GSR_FAULT_DB)
