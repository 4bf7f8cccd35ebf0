create_clock -name clk -period 937 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the queue memories have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# functional mode holds the scan muxes and clock gate test enables on their
# functional inputs
set_case_analysis 0 [get_ports scan_enable]

# The base revision closes the register-write port inside each partition,
# which ties core_regwrite_ready low, so those ports carry a constant and the
# partition views have no arc to them. The final revision drives them from a
# register and drops this line.
set_case_analysis 0 [get_pins u_partition*/core_regwrite_ready]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# core interfaces, registered inside the partitions
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$fabric -max 500 $core_inputs
set_input_delay {*}$fabric -min 0 $core_inputs
set_output_delay {*}$fabric -max 470 $core_outputs
set_output_delay {*}$fabric -min 0 $core_outputs

# l2 write ports
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$fabric -max 380 $l2_inputs
set_input_delay {*}$fabric -min 0 $l2_inputs
set_output_delay {*}$fabric -max 400 $l2_outputs
set_output_delay {*}$fabric -min 0 $l2_outputs

# test ports, held to the core budget in this mode; scan_in[8] and
# scan_out[8] end the apb chain
set test_inputs [get_ports {scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max 500 $test_inputs
set_input_delay {*}$fabric -min 0 $test_inputs
set_output_delay {*}$fabric -max 470 $test_outputs
set_output_delay {*}$fabric -min 0 $test_outputs

# apb and the error interrupt
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[8]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq_error scan_out[8]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n is asserted asynchronously and reaches only the clear pins of
# synchronizers, so it gets a one-period bound in place of an input delay
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n]
# its release is timed by the synchronizers, so no removal check
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n reaches only the clear pins of its synchronizer, as rst_n does
set_max_delay 937 -ignore_clock_latency -from [get_ports apb_rst_n]
# its release is timed by its synchronizer, so no removal check
set_false_path -hold -from [get_ports apb_rst_n]

# pairing exchange between the domains
# The request crosses through a two-flop synchronizer and the status word
# is held while the request is high, so each path from them to the apb
# domain gets a one-period bound.
set fabric_handshake [get_cells {u_pairing.exchange_request* u_pairing.exchange_status*}]
set_max_delay 937 -ignore_clock_latency -from $fabric_handshake -to [get_clocks apb_clk]
# the receiving side samples only settled values, so no hold check
set_false_path -hold -from $fabric_handshake -to [get_clocks apb_clk]
# The acknowledge and the ready after a fabric reset (fence) cross through
# two-flop synchronizers and the pairing word is held while the acknowledge
# is high, so each path from them to the fabric domain gets a one-period
# bound.
set apb_handshake [get_cells {u_registers.exchange_acknowledge* u_registers.exchange_pairing* u_registers.fence*}]
set_max_delay 937 -ignore_clock_latency -from $apb_handshake -to [get_clocks clk]
# the receiving side samples only settled values, so no hold check
set_false_path -hold -from $apb_handshake -to [get_clocks clk]
