# Port registers' clock arrival against the mean, one corner a session, on a stage's database
source $::env(GSR_ROOT)/flow/common/open.tcl
source $::env(GSR_ROOT)/flow/common/port_registers.tcl

read_db $build/$::env(GSR_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(GSR_ROOT)/flow/$level/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
port_register_report $build/$::env(GSR_STAGE)_port_registers.txt $corners
