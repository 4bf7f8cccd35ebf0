# Repairs hold the core inputs to a tighter hold budget than the
# constraints. The top drives them by abutment from its core ports, whose
# hold budget is 0 ps after the top's mean clock arrival (the constraints
# allow 20 ps of top wiring that does not exist), and its tree, balanced at
# SS, clocks the partitions up to 26 ps after its own registers at FF. The
# core inputs are registered at the pins, so the delay that this adds has
# setup to spare. Sourced after the constraints, for repair only.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports -filter "direction == input" core_*]
