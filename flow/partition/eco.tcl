source flow/platform.tcl
source flow/report_stage.tcl
source flow/eco.tcl
source flow/hold_mend.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/6_2_route.odb
read_guides $build/6_1_global_route.guide
read_platform_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

set ::clock_tree_built 1
eco_read_spef $build/6_2_route.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
eco_read_spef $build/6_2_route.spef

source flow/partition/core_hold.tcl

# Hold keeps 2 ps here. Global routing repairs hold to 10 ps at both
# corners, and each buffer that the ECO adds costs a long reroute that can
# stop on pin access (DRT-1231).
set eco_setup_margin 2
set eco_hold_margin 2
# Threshold swaps keep every wire, so they take a wider margin: 10 ps over the
# 2 ps that the rerouting repair keeps.
set eco_swap_margin 10
proc eco_legalize {} { detailed_placement }
# ECO_MODE (flow/eco.tcl): plan, full, swaps or none. ECO_REPAIR=0 means none.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} { set mode none }
set swaps_file $reports/6_eco_swaps.txt
puts "6_eco: mode $mode"

# ECO_PORT_MARGINS=1: the release requests. The frozen top's tree, set with
# the base revision, clocks partition 0 early against the top's north
# channel registers, so the top reads these outputs' hold worse than the
# partition alone does. The plan sessions give the release requests 45 ps
# more hold, so that the cells on their paths take swaps to slower flavors
# where setup keeps its room (the outputs have about 200 ps of setup to
# spare); the repair that routes keeps the budget, so no hold buffer is
# added for them.
if {[info exists ::env(ECO_PORT_MARGINS)] && $::env(ECO_PORT_MARGINS) && $mode eq "plan"} {
  set_output_delay {*}[at_mean_arrival clk] -min -45 [get_ports release_request*]
  # the output buffers keep their flavor: slower, they drive the top's long
  # wires from the release requests to its queue registers over the 320 ps
  # slew limit at SS
  set ::eco_hold_swaps_keep_port_drivers 1
  eco_read_spef $build/6_2_route.spef
  puts "6_eco: port margins: release requests 45 ps inside their hold budget"
}
# Where the kit hold buffers repair hold (HOLD_CELLS), the tree stage and
# the global route give the core inputs their hold budget a whole buffer at
# a time against a 555 ps setup budget, so some inputs keep far more hold
# than they need and little setup, while the top's port path needs about
# 25 ps more than that budget leaves. The plan sessions judge the core
# inputs' setup against 600 ps, as the base partition's repair does, and
# take those inputs' kit hold buffers to faster flavors where hold keeps 20
# ps of room (eco_hold_cell_setup_swaps, flow/eco.tcl). The repair that
# routes keeps the partition's own budgets.
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne "" && $mode eq "plan"} {
  set_input_delay {*}[at_mean_arrival clk] -max 600 [get_ports -filter "direction == input" core_*]
  set ::eco_hold_cell_swaps 1
  eco_read_spef $build/6_2_route.spef
  puts "6_eco: core inputs planned against a 600 ps setup budget, kit hold buffers may take faster flavors"
}
if {$mode eq "plan"} {
  eco_plan_swaps $eco_swap_margin $swaps_file $build/6_2_route.spef
  exit
}
set changed 0
if {$mode in {full swaps}} {
  eco_apply_swaps $swaps_file
}
if {$mode eq "full"} {
  set changed [eco_repair]
} elseif {$mode eq "swaps"} {
  puts "6_eco: threshold swaps only, no repair that needs routing"
} elseif {$mode eq "none"} {
  puts "6_eco: the routed database is filled without repair"
} else {
  error "6_eco: unknown ECO_MODE $mode"
}

# Eight router passes at most: an ECO starts from a clean route. A route
# that ends with violations or an open net stops the session (eco_route).
# With no cell changed, the route stands as it is.
if {$changed} {
  eco_route $reports/6_eco_drc.rpt 8
  check_antennas -report_file $reports/6_eco_antennas.txt
} elseif {$mode eq "full"} {
  puts "6_eco: no cell changed, no routing"
}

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
eco_read_spef $build/6_final.spef
report_stage 6_eco
