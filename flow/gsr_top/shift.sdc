# gsr_top scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# clocks at the shift rate
# The tester drives both from one shift clock, so the chain's step from the clk flops to the hclk flops
# (through its lockup latch, scripts/scan.tcl; the hclk group ends the chain) is timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
# No chain step goes from an hclk flop to a clk flop, and with scan_en high no flop captures its D
# input, so the functional crossings from hclk to clk (synchronisers and the four-phase handshake)
# capture nothing in shift and have no hold check. Their hclk flops are clocked about 500 ps before
# the clk flops (run T15: 232 hold misses of up to 398 ps at SS on u_reg_fabric to u_reg_core).
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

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
set outputs [get_ports {wr*_ready ln_ready ln_producer out_valid out_producer out_last out_tri_* out_vtx_*}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
# scan_out leaves the chain's last flop, an hclk flop (run T15: against the clk mean its hold missed
# by 58 ps at SS)
set_output_delay {*}$fabric -max 2000 [get_ports scan_out]
set_output_delay {*}$fabric -min 0 [get_ports scan_out]
# rst_n stays a clocked input in shift: sign-off keeps the hold check of a clocked port, and the
# limits allow no max delay above 889 ps, which the test-mode path from rst_n into the slices exceeds.
# Its two hold misses at the reset synchroniser (up to 73 ps at SS in run T15) stand.
