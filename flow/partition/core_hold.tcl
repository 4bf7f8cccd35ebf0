# Repairs hold the core inputs to a tighter hold budget than the
# constraints. The top drives them by abutment from its core ports, whose
# hold budget is 0 ps after the top's mean clock arrival (the constraints
# allow 20 ps of top wiring that does not exist), and its tree, balanced at
# SS, clocks the partitions up to 26 ps after its own registers at FF. The
# core inputs are registered at the pins, so the delay that this adds has
# setup to spare. Sourced after the constraints, for repair only.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports -filter "direction == input" core_*]

# Setup of the core inputs is repaired 25 ps inside their 530 ps budget. At
# the top, the input delay of a core port takes its reference register's
# whole clock latency with the late derate and no reconvergence credit for
# the trunk that it shares with the partition's clock (about 20 ps at SS),
# so the third release run's top read setup -4.0 ps at SS on core1 and core3
# load-valid inputs, whose path reaches a clock gate's enable through the
# hold buffers that this file's hold budget asks for (five of them, 156 ps
# at SS). Against the tighter budget the hold repair keeps setup room there:
# a global-route trial kept three and 45.5 ps over it.
set_input_delay {*}[at_mean_arrival clk] -max 555 [get_ports -filter "direction == input" core_*]

# The scan inputs get the core inputs' hold budget, 50 ps more hold than
# their constraint. At the top they come from the top's scan ports, 0 ps
# after its mean clock arrival, and from the partition before in the chain.
# The third release run's top read hold -9.8 ps at FF at partition 0's
# scan_in[7], [4] and [6]; the fourth, with 20 ps more hold here, -3.2 ps at
# scan_in[7], where its global route had mended the path to 15.0 ps: after
# routing, the top's register tree (the port budgets' reference) arrived
# 11.0 ps earlier at FF on average, the partition's clock pin 2.8 ps later,
# and the routed view's hold constraint stood 1.1 ps over the global-route
# view's. Shift paths have setup to spare inside the partition.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports scan_in*]
