source flow/top/load.tcl
read_db $build/4_2_stitch.odb
read_top_libs slow
read_sdc $::env(SDC_FILE)

# scan_enable is left free in the flow, so that its net is buffered and the
# shift paths get their repair; signoff's modes hold it by case analysis
unset_case_analysis [get_ports scan_enable]

# With the case lifted, the functional constraints would time the enable at
# the core budget into all 3,700 flops, which only the shift mode uses; its
# setup is left to signoff's shift mode at 10 ns.
set_false_path -setup -from [get_ports scan_enable]
set_flow_dont_use
set_flow_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

keep_abutted_nets

# Global placement kept the port buffer band free with placement blockages,
# but the legalizer counts the buffers under them as off the rows. From
# here a region of the band's own keeps every other cell out, as the west
# end's does.
set block [ord::get_db_block]
set band [odb::dbRegion_create $block band]
set band_group [odb::dbGroup_create $band band]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  odb::dbBox_create $band [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $band_group addInst $inst }
}

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Without a margin, repair_design counts a few long nets into the
# partitions as repaired and leaves them over the slew limit.
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 0

# Global placement can leave a cell over the middle of a partition, 40 um or
# more from the nearest row, beyond the legalizer's default reach of 27 um.
join_west_end
detailed_placement -max_displacement {60 60}

# legalizing lengthens a few nets past the slew limit
estimate_parasitics -placement
repair_design -slew_margin 10
join_west_end
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_place.odb
