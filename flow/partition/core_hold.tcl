# Repairs hold the core inputs to a tighter hold budget than the
# constraints. The top drives them by abutment from its core ports, whose
# hold budget is 0 ps after the top's mean clock arrival (the constraints
# allow 20 ps of top wiring that does not exist), and its tree, balanced at
# SS, clocks the partitions up to 26 ps after its own registers at FF. The
# core inputs are registered at the pins, so the delay that this adds has
# setup to spare. Sourced after the constraints, for repair only.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports -filter "direction == input" core_*]

# Setup of the core inputs is repaired 70 ps inside their 530 ps budget. At
# the top, the input delay of a core port takes its reference register's
# whole clock latency with the late derate and no reconvergence credit for
# the trunk that it shares with the partition's clock, and the port buffer
# band lies in front of the pin. In release 1.2 this cost each core input
# 25 to 26 ps more than a 555 ps budget allowed for (the final top missed
# by 17.6 ps where its partition had 7.7 ps left, the base top met with
# 11.0 ps where its partition had 37.2 ps), so 600 ps keeps about 20 ps for
# the top. The load-valid inputs reach a clock gate's enable through the
# hold buffers that this file's hold budget asks for. Against the tighter
# budget the hold repair keeps setup room there.
set_input_delay {*}[at_mean_arrival clk] -max 600 [get_ports -filter "direction == input" core_*]

# The scan inputs get 20 ps more hold than their budget. At the top they come
# from the top's scan ports, 0 ps after its mean clock arrival, and from the
# partition before in the chain, through cells already at the slowest
# flavor. Shift paths have setup to spare inside the partition. The top's
# global route mends what is left with a margin of its own
# (flow/top/global_route.tcl). A wider margin here costs the load match its
# setup after routing.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
