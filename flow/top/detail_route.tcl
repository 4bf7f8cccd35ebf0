source flow/top/load.tcl
source flow/top/report.tcl
set reports $build/reports
file mkdir $reports
read_db $build/6_1_global_route.odb
read_guides $build/6_1_global_route.guide
read_top_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
keep_abutted_nets

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Fill goes in after routing and the timing ECO (flow/top/eco.tcl), as in
# the partition, so that the ECO's cells find room and no filler or decap
# stands against a finished wire.
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
set markers 0
set drc [open $reports/6_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $drc
puts "6_route: $markers router violations"
check_antennas -report_file $reports/6_route_antennas.txt

write_db $build/6_2_route.odb
