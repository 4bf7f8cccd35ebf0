source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/4_2_stitch.odb
read_platform_libs {slow fast}
read_sdc $::env(SDC_FILE)
set_flow_rc
set_flow_dont_use

# Both modes hold scan_enable by case analysis, and repair leaves a constant
# net unbuffered, which showed the top 4677 fF at the port. The case is lifted
# for the rest of the flow, so that the enable gets a tree and the shift
# paths get hold repair.
unset_case_analysis [get_ports scan_enable]

# one buffer at every port, so that the top sees a single input or driver
buffer_ports -inputs -outputs -max_utilization 80

# Slew, capacitance and fanout repair, with buffers kept out of the fullest
# bins. Routed slews come out over the global-route estimate, so slew keeps
# a margin of a quarter from here on.
estimate_parasitics -placement
repair_design -slew_margin 25 -max_utilization 80

detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair against the placed wires, then legal again
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 80
detailed_placement
check_placement -verbose

global_connect
write_db $build/4_place.odb

# reports with ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/4_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/4_place_hold.txt

set cells 0
set cell_area 0.0
set flavors {R 0 L 0 SL 0}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
set summary [open $reports/4_place_summary.txt w]
foreach line [list \
  [format "setup wns slow    %8.1f ps" [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]] \
  [format "setup tns slow    %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "worst setup slack %8.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "worst hold slack  %8.1f ps (slow and fast)" [expr {1e12 * [sta::worst_slack_cmd min]}]] \
  [format "cells             %8d" $cells] \
  [format "cell area         %8.1f um2" $cell_area] \
  [format "utilization       %8.1f %%" [expr {100 * [rsz::utilization]}]] \
  [format "rvt lvt slvt      %8d %d %d" [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL]] \
  [format "slvt share        %8.1f %%" [expr {100.0 * [dict get $flavors SL] / $cells}]]] {
  puts "place: $line"
  puts $summary $line
}
close $summary
report_design_area
