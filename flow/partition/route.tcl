source flow/platform.tcl
source flow/report_stage.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/6_1_global_route.odb
read_guides $build/6_1_global_route.guide
read_platform_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
set_routing_layers -signal M2-M6 -clock M4-M6

# The router takes its layers from set_routing_layers, M2 to M6 as in
# global routing: M7 and above belong to the top.
# a violation report after every pass, to show where the passes spend
# their time
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 1 -verbose 1
set markers 0
set drc [open $reports/6_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $drc
puts "6_route: $markers router violations"
check_antennas -report_file $reports/6_route_antennas.txt
write_db $build/6_2_route.odb

# Fill goes in after routing. The plain fillers draw only the rails and the
# implants; decaps are left out, since their M1 stands beside the cells' pins.
# Each flavor has its own fillers, so that the implant stays continuous along
# a row.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# figures from extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_route
