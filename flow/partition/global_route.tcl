source flow/platform.tcl
source flow/report_stage.tcl
source flow/hold_mend.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/5_cts.odb
read_platform_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use

# M7 and above belong to the top; M1 serves pin access only
set_routing_layers -signal M2-M6 -clock M4-M6
# M2 carries every cell pin's access, and the detailed router's violations
# (end-of-line keep-outs and shorts) gather there when global routing fills
# it. Half of M2 and 30% of M3 are kept back, so that longer wires move to
# M4 to M6 and pin access keeps its tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.25

# Global routing stops on overflow, so that a congested placement never
# reaches the detailed router.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose

# Constraints against the built tree, scan_enable free as in placement, read
# on the global routes: the port budgets take their reference register at
# the registers' mean arrival when they are read, and on placement
# estimates they would take a register whose arrival the global routes
# then move.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
source flow/partition/core_hold.tcl

# Repair against the global routes, then reroute what moved. The margins
# cover sign-off's extraction, which reads routed slews over this estimate
# and the load match slower. Endpoints that hold repair leaves (RSZ-0064)
# get a buffer of their own.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -max_utilization 85
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization 85
repair_hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {fast slow} {
  mend_hold $corner 10 100 -global_routing
}
check_placement -verbose

# Where the kit's hold buffers are allowed (HOLD_CELLS), slew and hold are
# repaired once more: their weak outputs and the cells that hold repair
# moved leave nets over the slew limit that the first repair did not see.
# The hold buffers' own drivers (buffer_hold_cell_loads) are added only at
# the tree stage, since odb's new nets upset the parasitics of the global
# routes here (EST-0104).
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  global_route -start_incremental
  repair_design -slew_margin 25 -max_utilization 85
  repair_hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_congestion_slew.rpt
  check_placement -verbose
}

estimate_parasitics -global_routing
report_stage 6_global_route

# ASAP7's LEF states no antenna rule and the kit has no diode, so the check
# stands where a repair would be
check_antennas -report_file $reports/6_global_route_antennas.txt

global_connect
write_db $build/6_1_global_route.odb
write_guides $build/6_1_global_route.guide
