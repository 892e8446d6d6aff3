# Scan flops in place of the plain ones, before placement
source $::env(GSR_ROOT)/flow/common/open.tcl
source $::env(GSR_ROOT)/scripts/scan.tcl

read_db $build/3_pdn.odb

puts "GSR: [scan_swap scan_en] flops swapped to SDFH"
global_connect

write_db $build/4_scan.odb
