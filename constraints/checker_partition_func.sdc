create_clock -name clk -period 937 [get_ports clk]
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

# functional mode holds the scan muxes and clock gate test enables on their functional inputs
set_case_analysis 0 [get_ports scan_enable]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core interface, registered at the pins on both sides: the core's 500 ps
# in and 470 ps out plus 30 ps of top wiring
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$outside -max 530 $core_inputs
set_input_delay {*}$outside -min 20 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# top interface on the south edge, registered at the pins here and facing
# top flops across the channel: the top takes 520 ps of the cycle for its
# longer wires and the partition keeps 417 ps
set top_inputs [get_ports {rst_n release_credit decision_* pause resume_* restart short_* test_mode scan_in*}]
set top_outputs [get_ports {release_valid release_request* fingerprint_* status_* scan_out*}]
set_input_delay {*}$outside -max 520 $top_inputs
set_input_delay {*}$outside -min 20 $top_inputs
set_output_delay {*}$outside -max 520 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
