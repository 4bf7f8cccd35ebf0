# Repairs hold the core inputs to a tighter hold budget than the
# constraints. The top drives them by abutment from its core ports, whose
# hold budget is 0 ps after the top's mean clock arrival (the constraints
# allow 20 ps of top wiring that does not exist), and its tree, balanced at
# SS, clocks the partitions up to 26 ps after its own registers at FF. The
# core inputs are registered at the pins, so the delay that this adds has
# setup to spare. Sourced after the constraints, for repair only.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports -filter "direction == input" core_*]

# Setup of the core inputs is repaired inside their 530 ps budget, 70 ps
# inside it (600 ps) unless CORE_INPUT_BUDGET names another figure. At the
# top, the input delay of a core port takes its reference register's whole
# clock latency with the late derate and no reconvergence credit for the
# trunk that it shares with the partition's clock, and the port buffer band
# lies in front of the pin, which costs each core input about 25 ps more
# than a 555 ps budget allows for. The load-valid inputs reach a clock
# gate's enable through the hold buffers that this file's hold budget asks
# for. Against the tighter budget the hold repair keeps setup room there.
# The final partition, whose hold repair uses the kit hold buffers
# (HOLD_CELLS), keeps 555 ps (flow/final.mk): against 600 ps those buffers
# cannot give its core inputs their hold budget.
set core_input_budget 600
if {[info exists ::env(CORE_INPUT_BUDGET)] && $::env(CORE_INPUT_BUDGET) ne ""} {
  set core_input_budget $::env(CORE_INPUT_BUDGET)
}
set_input_delay {*}[at_mean_arrival clk] -max $core_input_budget [get_ports -filter "direction == input" core_*]

# The scan inputs get 20 ps more hold than their budget. At the top they come
# from the top's scan ports, 0 ps after its mean clock arrival, and from the
# partition before in the chain, through cells already at the slowest
# flavor. Shift paths have setup to spare inside the partition. The top's
# global route mends what is left with a margin of its own
# (flow/top/global_route.tcl). A wider margin here costs the load match its
# setup after routing.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
