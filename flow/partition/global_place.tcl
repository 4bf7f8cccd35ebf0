source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/3_pdn.odb
read_platform_libs slow
read_sdc $::env(SDC_FILE)
set_flow_rc
set_flow_dont_use

# M7 and above belong to the top; M1 serves pin access only
set_routing_layers -signal M2-M6 -clock M4-M6

# cells spread to 60% locally; timing weights and routability inflation on
global_placement -density 0.60 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

write_db $build/4_1_global.odb
