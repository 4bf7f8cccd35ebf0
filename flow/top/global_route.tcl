source flow/top/load.tcl
source flow/top/report.tcl
source flow/hold_mend.tcl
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

# Repair against the global routes, then reroute what moved. The third
# pass repaired slew here with no margin and sign-off's extraction read 24
# pins over the limit at SS (worst 466.9 ps on a south channel register's
# inverter), so slew keeps the partition's margin of a quarter.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -max_utilization 85
repair_timing -setup -setup_margin 5 -max_utilization 85

# repair_timing -hold stopped this stage when eight of its buffers found no
# legal site within the legalizer's reach (DPL-0036), so hold is repaired
# here by mend_hold, which legalizes as the rest of the top does. The third
# pass repaired hold after the tree only, on placement estimates, and
# sign-off read -19.3 ps at FF on 93 endpoints after routing (the L2
# arbiter's scan paths); global routes carry the clock's wires, and the
# margin keeps the partition's 10 ps.
proc mend_hold_legalize {} {
  join_west_end
  detailed_placement -max_displacement {60 60}
}
global_route -start_incremental
join_west_end
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {fast slow} {
  mend_hold $corner 10 100 -global_routing
}
check_placement -verbose

# ASAP7's LEF states no antenna rule and the kit has no diode, so the check
# stands where a repair would be
check_antennas -report_file $reports/6_global_route_antennas.txt

global_connect
write_db $build/6_1_global_route.odb
write_guides $build/6_1_global_route.guide

estimate_parasitics -global_routing
report_top_stage 6_global_route
