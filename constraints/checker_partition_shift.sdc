create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the window buffer macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_enable]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port takes half of the 10 ns shift cycle outside the partition
set data_inputs [get_ports -filter "direction == input" {core_* rst_n release_credit decision_* pause resume_* restart short_* test_mode scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
