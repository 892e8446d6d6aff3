# Slice views for the top: the LEF abstract and a Liberty model of the placed slice at one corner
source $::env(GSR_ROOT)/flow/common/open.tcl

read_db $build/6_placed.odb
read_sdc $::env(GSR_ROOT)/flow/gsr_slice/func.sdc
source $platform/setRC.tcl

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/gsr_slice.lef
}

# trial clock tree
# The model carries the slice's clock insertion delay, which without a tree is that of gates driving
# hundreds of pins (2 to 4 ns). A tree built here, and not saved, gives the top a realistic figure
# until the slice has its own clock tree stage.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable
set_propagated_clock [all_clocks]

# The model is written without input drivers: write_timing_model counts a port's driving cell into
# every arc, and the top drives the slice with cells of its own.
set_drive 0 [all_inputs]
estimate_parasitics -placement
report_clock_latency > $build/7_abstract_latency_$corner.rpt
write_timing_model -scene $corner -library_name gsr_slice_$corner -cell_name gsr_slice $build/gsr_slice_$corner.lib
