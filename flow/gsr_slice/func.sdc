# gsr_slice functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
}

# drivers and loads
# The slice's timing views are written with GSR_VIEWS set and no input drivers, since
# write_timing_model counts a port's driving cell into every arc and the top drives the slice with
# cells of its own.
if {![info exists ::env(GSR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV: 5% on cells and nets, 10% on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# port budgets against the mean clock arrival, derived in Slice port budgets (the rebudget)
set outside [at_mean_arrival clk]

# write and allocation requests from the north end of the spine
set_input_delay {*}$outside -max 380 [get_ports {wb_key* wb_kind* wb_valid}]
set_input_delay {*}$outside -max 420 [get_ports {wb_data* wb_context* al_count* al_context*}]
set_input_delay {*}$outside -max 300 [get_ports al_valid]
set_input_delay {*}$outside -min 20 [get_ports {wb_* al_*}]

# release requests from the sequencer
set_input_delay {*}$outside -max 380 [get_ports rl_valid]
set_input_delay {*}$outside -max 540 [get_ports rl_context*]
set_input_delay {*}$outside -min 20 [get_ports {rl_*}]

# release stream to the merge at the south end
set_output_delay {*}$outside -max 600 [get_ports {ro_valid ro_last ro_tri_* ro_vtx_*}]
set_output_delay {*}$outside -min 0 [get_ports {ro_valid ro_last ro_tri_* ro_vtx_*}]
set_input_delay {*}$outside -max 300 [get_ports ro_ready]
set_input_delay {*}$outside -min 20 [get_ports ro_ready]

# events to the counters at the north end
set_output_delay {*}$outside -max 260 [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]

# synchronised reset from its distribution register
set_input_delay {*}$outside -max 520 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# test ports
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 300 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
