source flow/top/load.tcl
source flow/top/report.tcl
set reports $build/reports
file mkdir $reports
read_db $build/5_cts.odb
read_top_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
keep_abutted_nets

# constraints against the built tree, scan_enable free as in placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]

# The partitions' abstracts block M1 to M6, so only M7 crosses them and
# every horizontal bus below it takes the south channel. M1 serves pin
# access only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 0.25

# Global routing stops on overflow, so that a congested placement never
# reaches the detailed router.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose

# repair against the global routes, then reroute what moved
estimate_parasitics -global_routing
repair_design -max_utilization 85
repair_timing -setup -setup_margin 5 -max_utilization 85

# Hold is repaired after the tree only, with its 10 ps margin. Here eight
# of its buffers found no legal site within the legalizer's reach and
# stopped the stage (DPL-0036 inside repair_timing -hold).
global_route -start_incremental
join_west_end
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
check_placement -verbose

# ASAP7's LEF states no antenna rule and the kit has no diode, so the check
# stands where a repair would be
check_antennas -report_file $reports/6_global_route_antennas.txt

global_connect
write_db $build/6_1_global_route.odb
write_guides $build/6_1_global_route.guide

estimate_parasitics -global_routing
report_top_stage 6_global_route
