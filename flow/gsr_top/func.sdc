# gsr_top functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# clock crossings
# clk and hclk are asynchronous. Every crossing goes through a synchroniser or a four-phase handshake,
# so each keeps a bound of one core period without clock latency, and no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test inputs
# Scan enable and test mode are low in functional operation. The flow reads this file with
# GSR_TEST_FREE set and leaves both free, so that it also repairs the shift paths.
if {![info exists ::env(GSR_TEST_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Both change only between shift and capture, and shift mode times them at its own 10 ns period.
  # Left free in the flow, they get that period here and keep their hold check.
  set_multicycle_path 11 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 10 -hold -from [get_ports {scan_en test_mode}]
  # Into the fabric clock's registers the crossing bound below would hold them to one core period,
  # which the flow's repair then chases (-347 ps in run T17) at the cost of the core paths. Their
  # setup is shift mode's; hold stays.
  set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# drivers and loads
# The top's timing views are written with GSR_VIEWS set and no input drivers, since
# write_timing_model counts a port's driving cell into every arc and the chip drives the block with
# cells of its own.
if {![info exists ::env(GSR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 5 [get_ports out_*]

# OCV: 5% on cells and nets, 10% on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# port budgets against the mean clock arrival
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# write and launch ports: the shader arrays are across the die
set inputs [get_ports {wr*_valid wr*_kind wr*_producer wr*_key wr*_data ln_valid ln_count}]
set outputs [get_ports {wr*_ready ln_ready ln_producer}]
set_input_delay {*}$core -max 444 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 444 $outputs
set_output_delay {*}$core -min 0 $outputs

# output port: primitive setup adjoins the block
set_input_delay {*}$core -max 356 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 356 [get_ports {out_valid out_producer out_last out_tri_* out_vtx_*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_producer out_last out_tri_* out_vtx_*}]

# register port on the fabric clock, with its reset as AHB-Lite gives it
set_input_delay {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]

# core reset
# rst_n is asserted asynchronously and enters through a two-stage synchroniser, so it keeps a bound
# of one core period without clock latency and no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test ports
set_input_delay {*}$core -max 444 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in}]
# scan_out leaves the chain's last flop, an hclk flop (the fabric group ends the chain)
set_output_delay {*}$fabric -max 444 [get_ports scan_out]
set_output_delay {*}$fabric -min 0 [get_ports scan_out]
