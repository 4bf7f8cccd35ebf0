source flow/top/load.tcl
source flow/top/report.tcl
source flow/eco.tcl
source flow/hold_mend.tcl
set reports $build/reports
file mkdir $reports
# Parasitics of the routed wires come from a session of its own
# (flow/extract.tcl): extract_parasitics drops the router's patches from the
# wires it reads, so this session, which routes again, must not run it first.
# flow/eco_stage.sh runs the planning session first, which extracts; the
# sessions after it read the same parasitics.
if {![info exists ::env(ECO_MODE)] || $::env(ECO_MODE) eq "plan" || ![file exists $build/6_2_route.spef]} {
  exec -ignorestderr env EXTRACT_STAGE=6_2_route openroad -exit -no_init -threads $::env(THREADS) \
    flow/extract.tcl >@ stdout
}
read_db $build/6_2_route.odb
read_guides $build/6_1_global_route.guide
read_top_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
keep_abutted_nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
eco_read_spef $build/6_2_route.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]
eco_read_spef $build/6_2_route.spef

set eco_setup_margin 2
set eco_hold_margin 5
# Threshold swaps keep every wire, so they take a wider margin: 10 ps over the
# 2 ps that the rerouting repair keeps.
set eco_swap_margin 10
proc eco_legalize {} {
  join_west_end
  detailed_placement
}
# ECO_MODE (flow/eco.tcl): plan, full, swaps or none. ECO_REPAIR=0 means none.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} { set mode none }
set swaps_file $reports/6_eco_swaps.txt
puts "6_eco: mode $mode"
if {$mode eq "plan"} {
  eco_plan_swaps $eco_swap_margin $swaps_file $build/6_2_route.spef
  exit
}
if {$mode in {full swaps}} {
  eco_apply_swaps $swaps_file
}
set changed 0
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
# that ends with violations or an open net stops the session (eco_route),
# and flow/eco_stage.sh then applies the swaps alone. With no cell changed,
# the route stands as it is.
if {$changed} {
  eco_route $reports/6_eco_drc.rpt 8
} elseif {$mode eq "full"} {
  puts "6_eco: no cell changed, no routing"
}
check_antennas -report_file $reports/6_eco_antennas.txt

# Plain fillers of every flavor, since a gap takes the threshold implant of
# its neighbours. Decaps are left out: placed after routing, their M1 can
# break spacing to the finished wires.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# figures from extracted wires; the kit has one rule set, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
eco_read_spef $build/6_final.spef
report_top_stage 6_eco
