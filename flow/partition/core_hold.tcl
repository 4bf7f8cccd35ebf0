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

# The scan inputs get 20 ps more hold than their budget. At the top they come
# from the top's scan ports, 0 ps after its mean clock arrival, and from the
# partition before in the chain; the third release run's top read hold -9.8
# ps at FF at partition 0's scan_in[7], [4] and [6], through cells already
# at the slowest flavor. Shift paths have setup to spare inside the
# partition. The fourth release run's top still read -3.2 ps at scan_in[7],
# which the top's global route now mends with a margin of its own
# (flow/top/global_route.tcl). The fifth release run, with 50 ps more hold
# here (-min -30) and the partition routed on ten threads, left the load
# match at -11.0 ps at SS after routing and the threshold swaps.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
