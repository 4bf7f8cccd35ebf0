# The ECO's rerouting step (eco_end_edits and eco_route in flow/eco.tcl) on
# the routed partition in BUILD_DIR, with hold buffers on register inputs
# spread over the block. ECO_TEST names the case:
#   open     one new net loses its guides, so the router leaves it open, and
#            eco_route must fail naming it (the default);
#   capped   the router gets two passes, which leave violations, and
#            eco_route must fail on them;
#   buffers  the route must end clean; the database goes to
#            BUILD_DIR/test_eco_route and timing is reported before and after
#            on extracted parasitics.
# ECO_TEST_BUFFERS sets the number of buffers (20). Exits 1 if the case goes
# otherwise.
source flow/platform.tcl
source flow/eco.tcl
set build $::env(BUILD_DIR)
set case [expr {[info exists ::env(ECO_TEST)] ? $::env(ECO_TEST) : "open"}]
set count [expr {[info exists ::env(ECO_TEST_BUFFERS)] ? $::env(ECO_TEST_BUFFERS) : 20}]
if {$case ni {open capped buffers}} {
  puts "test-eco-route: unknown ECO_TEST $case"
  exit 1
}
set dir $build/test_eco_route
file mkdir $dir
set reports $dir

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
proc eco_legalize {} { detailed_placement }

eco_report before
report_worst_slack -max -digits 1
report_tns -max -digits 1

# in each tile of a grid five tiles wide over the core, the register input
# with the most setup slack
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 5
set rows [expr {($count + $columns - 1) / $columns}]
set best {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) * $columns / [$core dx])}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) * $rows / [$core dy])}]
  set tile "$column $row"
  if {![dict exists $best $tile] || [lindex [dict get $best $tile] 1] < $slack} {
    dict set best $tile [list [get_full_name $pin] $slack]
  }
}
set loads {}
dict for {tile entry} $best {
  if {[llength $loads] < $count} { lappend loads [lindex $entry 0] }
}

eco_begin_edits
# insert_buffer stops on parasitics from global routes, so the edits are
# made under placement ones
estimate_parasitics -placement
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set buffers {}
foreach load $loads {
  set index [expr {[llength $buffers] + 1}]
  lappend buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -load_pins [get_pins $load] \
    -buffer_name eco_test_$index -net_name eco_test_net_$index]]
}
puts "test-eco-route: [llength $loads] buffers inserted"
eco_end_edits

if {$case eq "open"} {
  set net [[[lindex $buffers 0] findITerm Y] getNet]
  $net clearGuides
  puts "test-eco-route: [$net getName] has no wire and no guides"
  if {![catch {eco_route $dir/drc.rpt 8} message]} {
    puts "test-eco-route: FAIL: the route passed with [$net getName] left open"
    exit 1
  }
  if {![string match "*without a wire*[$net getName]*" $message]} {
    puts "test-eco-route: FAIL: the route failed for another reason: $message"
    exit 1
  }
  puts "test-eco-route: the route fails as it must: $message"
  exit
}

if {$case eq "capped"} {
  if {![catch {eco_route $dir/drc.rpt 1} message]} {
    puts "test-eco-route: FAIL: the route passed after two router passes"
    exit 1
  }
  if {![regexp {ends with ([1-9][0-9]*) violations} $message]} {
    puts "test-eco-route: FAIL: the route failed for another reason: $message"
    exit 1
  }
  puts "test-eco-route: the route fails as it must: $message"
  exit
}

if {[catch {eco_route $dir/drc.rpt 8} message]} {
  puts "test-eco-route: FAIL: $message"
  exit 1
}
write_db $dir/6_eco_test.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/6_eco_test.spef
eco_read_spef $dir/6_eco_test.spef
eco_report after
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "test-eco-route: [llength $loads] buffers routed clean"
