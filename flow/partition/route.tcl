source flow/platform.tcl
source flow/report_stage.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/5_cts.odb
read_platform_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use

# constraints against the built tree, scan_enable free as in placement
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]

# M7 and above belong to the top; M1 serves pin access only
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global routing stops on overflow, so that a congested placement never
# reaches the detailed router.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose

# repair against the global routes, then reroute what moved
estimate_parasitics -global_routing
repair_design -max_utilization 85
repair_timing -setup -setup_margin 5 -max_utilization 85
repair_timing -hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# ASAP7's LEF states no antenna rule and the kit has no diode, so the check
# stands where a repair would be
check_antennas -report_file $reports/6_global_route_antennas.txt

# Fill goes in ahead of detailed routing, fillers only, which draw no metal
# but the rails. With the decaps' M1 among them the first routing pass left
# 13,894 violations after 28 minutes. Each flavor needs its own fillers, so
# that the implant stays continuous along a row.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
set markers 0
set drc [open $reports/6_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $drc
puts "6_route: $markers router violations"
check_antennas -report_file $reports/6_route_antennas.txt

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# figures from extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_route
