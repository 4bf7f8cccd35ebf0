source flow/platform.tcl
source flow/report_stage.tcl
set build $::env(BUILD_DIR)
read_db $build/4_place.odb
read_platform_libs {slow fast}
read_sdc $::env(SDC_FILE)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# The tree is routed on M4 to M6, mostly M5 (19 ohm/um), where the
# platform's average of 51 ohm/um would overbuild it.
set_wire_rc -clock -layer M5

# Left on the tree, the window buffer macros would get a macro branch of
# their own, clocked apart from the registers that face them. Their clock
# pins come off for the build and go onto the nearest register leaf after it.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}

# Tree from the clock pin in the middle of the south edge. The builder's
# balancing loads stop it here (CTS-0118, no master for its dummy inverter),
# so it balances without them.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# leaves of the tree: buffer outputs that clock scan flops and hang from
# clk through buffers only, not behind a clock gate
proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}
proc on_free_tree {net} {
  while {![llength [$net getBTerms]]} {
    set driver [output_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [output_pin $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach pin [$net getITerms] {
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops && [on_free_tree $net]} {
    lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
  }
}
puts "cts: [llength $leaves] register leaves on the free tree"

# Each macro gets a leaf buffer of its own beside its clock pins, fed from
# the net above the nearest register leaf, so that it is clocked at the
# registers' depth. Two macro clock pins load a leaf with 50 fF, too much
# for a shared register leaf's slew.
# MACRO_CLOCK_BUFFER names a stronger leaf for a partition whose pin channel
# is crowded enough to lengthen these nets.
set macro_buffer BUFx8_ASAP7_75t_L
if {[info exists ::env(MACRO_CLOCK_BUFFER)] && $::env(MACRO_CLOCK_BUFFER) ne ""} {
  set macro_buffer $::env(MACRO_CLOCK_BUFFER)
}
set buffer_master [[ord::get_db] findMaster $macro_buffer]
set site_width [[lindex [$block getRows] 0] getSpacing]
set index 0
foreach {read_pin write_pin} $macro_clock_pins {
  set macro [$read_pin getInst]
  set box [$read_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf near [$macro getName]" }
  set parent [[$best findITerm A] getNet]

  set name clkbuf_macro_$index
  incr index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $read_pin connect $net
  $write_pin connect $net

  # into the pin channel, clear of the macro's keep-out
  set macro_box [$macro getBBox]
  set facing_east [expr {2 * $x > [$macro_box xMin] + [$macro_box xMax]}]
  set step [expr {$facing_east ? 60 * $site_width : -60 * $site_width - [$buffer_master getWidth]}]
  $buffer setLocation [expr {$x + $step}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s and %s on %s, fed from %s" [$macro getName] [[$read_pin getMTerm] getName] \
    [[$write_pin getMTerm] getName] $name [$parent getName]]
}

# Leaves behind the address array's clock gates reach across the partition,
# and flops at the far end of a long leaf see clock slew over the 60 ps
# limit. A leaf of flops wider than 50 um is split in two along its longer
# side: the half away from the leaf buffer gets a copy of that buffer on the
# same input net, so that both halves keep the tree's depth.
set dbu [$block getDbUnitsPerMicron]
set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [output_pin $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver} continue
    if {![string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks [list $pin {*}[[$pin getInst] getLocation]]
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > 50 * $dbu} {
    lappend wide_leaves [list $net [$driver getInst] [expr {$width >= $height ? 1 : 2}] $sinks]
  }
}
proc centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
set index 0
foreach leaf $wide_leaves {
  lassign $leaf net buffer axis sinks
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]
  set name clkbuf_split_$index
  incr index
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_clk]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $branch
  foreach sink $far {
    set pin [lindex $sink 0]
    $pin disconnect
    $pin connect $branch
  }
  $buffer setLocation {*}[centre $near]
  $copy setLocation {*}[centre $far]
  $copy setPlacementStatus PLACED
}
puts "cts: [llength $wide_leaves] leaves wider than 50 um split in two"

estimate_parasitics -placement
detailed_placement

# SCAN_RESTITCH=1 stitches the chains again in clock-leaf order
# (flow/scan_restitch.tcl), ahead of hold repair
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source flow/scan_restitch.tcl
  restitch_scan_by_leaf 8
}

# Port budgets follow the built tree: with clock_tree_built set, the
# constraints take their reference pin at the registers' mean arrival.
# scan_enable stays free, as in placement, so that shift paths get hold
# repair as well.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
source flow/partition/core_hold.tcl
estimate_parasitics -placement
report_stage 5_cts_tree

# Setup first, then hold at both corners with a margin for flat timing. The
# setup margin covers what the load match loses between the global route
# estimate and sign-off's extraction.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 80
repair_hold -hold_margin 15 -max_utilization 85 -max_buffer_percent 30
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  buffer_hold_cell_loads
  repair_hold -hold_margin 15 -max_utilization 85 -max_buffer_percent 30
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 80
repair_hold -hold_margin 15 -max_utilization 85 -max_buffer_percent 30
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  buffer_hold_cell_loads
  repair_hold -hold_margin 15 -max_utilization 85 -max_buffer_percent 30

  # A kit hold buffer takes about 40 ps at FF and 105 at SS, more than a
  # scan input needs, and the top's shift path into the partition then
  # misses setup on the partition's view. The scan inputs lose theirs, and
  # each chain's first scan input gets BUFx2 cells instead, one at a time,
  # until its hold at FF has the margin of the repair.
  set removed 0
  set first_pins {}
  foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set net [$port getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend loads $pin }
      }
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        foreach pin [$output getITerms] {
          if {[$pin getInst] eq $inst} continue
          $pin disconnect
          $pin connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      } elseif {[string match BUF* $master]} {
        set net [[$inst findITerm Y] getNet]
      } else {
        if {[[$load getMTerm] getName] eq "SI"} { lappend first_pins [$inst getName]/SI }
        break
      }
    }
  }
  estimate_parasitics -placement
  set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set added 0
  foreach name $first_pins {
    for {set count 0} {$count < 8} {incr count} {
      set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] 0]
      if {$path eq "" || [get_property $path slack] >= 15} break
      incr added
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name scan_hold_$added -net_name scan_hold_net_$added
      estimate_parasitics -placement
    }
  }
  puts "cts: $removed kit hold buffers removed from [llength $first_pins] scan inputs, $added BUFx2 added"
}
detailed_placement
check_placement -verbose

global_connect
write_db $build/5_cts.odb

estimate_parasitics -placement
report_stage 5_cts
