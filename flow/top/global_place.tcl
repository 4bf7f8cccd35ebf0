source flow/top/load.tcl
read_db $build/3_pdn.odb
read_top_libs slow
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_flow_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Timing-driven global placement stopped in its virtual buffering with
# RSZ-2008 (wire step options empty) on this design, so placement is
# wirelength-driven and the repairs follow. The scan chains are stitched
# after it, by location.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

write_db $build/4_1_global.odb
