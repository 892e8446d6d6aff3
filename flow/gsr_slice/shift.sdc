# gsr_slice scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test inputs
# Shift selects every scan input and holds the coarse clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV: 5% on cells and nets, 10% on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ports: a fifth of the shift period on each side, hold as in functional mode
set outside [at_mean_arrival clk]
set inputs [get_ports {wb_* al_* rl_* ro_ready rst_n scan_in}]
set outputs [get_ports {ro_valid ro_last ro_tri_* ro_vtx_* st_* scan_out}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
