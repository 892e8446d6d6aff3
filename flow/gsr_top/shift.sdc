# gsr_top scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# clocks at the shift rate
# The tester drives both from one shift clock, so the chain's step from hclk to clk flops is timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# test inputs
# Shift selects every scan input, holds the coarse clock gates open and takes the core reset
# straight from rst_n.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports out_*]

# OCV: 5% on cells and nets, 10% on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ports: a fifth of the shift period on each side
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set inputs [get_ports {wr*_valid wr*_kind wr*_producer wr*_key wr*_data ln_valid ln_count out_ready rst_n scan_in}]
set outputs [get_ports {wr*_ready ln_ready ln_producer out_valid out_producer out_last out_tri_* out_vtx_* scan_out}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
