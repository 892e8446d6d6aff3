# The top's synthesised netlist, linked with the slice's views, written where sign-off reads the
# final database (for tests/faults/top_netlist_db.sh)
source $::env(GSR_ROOT)/flow/common/open.tcl

read_verilog $build/1_synth.v
link_design gsr_top
write_db $build/final.odb
