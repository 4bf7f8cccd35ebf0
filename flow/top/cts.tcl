source flow/top/load.tcl
source flow/top/report.tcl
read_db $build/4_place.odb
read_top_libs {slow fast}
read_sdc $::env(SDC_FILE)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# The tree is routed on M4 to M7, mostly M5 (19 ohm/um), where the
# platform's average of 51 ohm/um would overbuild it.
set_wire_rc -clock -layer M5
keep_abutted_nets

# Left on the tree, the queue memories would get a macro branch of their
# own, clocked apart from the registers that face them. Their clock pins
# come off for the build and go onto the nearest register leaf after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}

# The partitions' clock pins come off as well. Left on, the builder put
# them and the clock gates on one macro tree and balanced it against the
# registers with 911 delay buffers (3.5 ns of insertion at the slow
# corner), so their branches are built below by hand.
set partition_pins {}
foreach index {0 1 2 3} {
  set pin [[$block findInst u_partition$index] findITerm clk]
  lappend partition_pins $pin
  $pin disconnect
}

# the top's own tree, from the west clock pin to a root among its registers
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The trunk is the run of single buffers from the clock pin; its last net
# feeds the register tree's root and the clock gates' tree.
set trunk [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach pin [$trunk getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set root [[lindex $loads 0] getInst]
puts "cts: trunk [$trunk getName], [llength $loads] loads"

proc add_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # the net takes a name of its own: a Verilog netlist cannot hold a cell
  # and a wire of one name (gate simulation of the final netlist stopped on
  # clkbuf_memory_1)
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Partition branches: a root buffer at the center of the strip, on the
# trunk that feeds the register tree, and one run of repeaters west and
# one east along the south channel, with a driver under each partition's
# clock pin. Repeaters stand at most 60 um apart.
set die [$block getDieArea]
set channel_y [expr {[[[$block findInst u_partition0] getBBox] yMin] / 2}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spacing [expr {60 * $dbu}]
set source [add_buffer clkbuf_partition_root BUFx12f_ASAP7_75t_L $center_x $channel_y $trunk]
set repeaters 0
set drivers {}
foreach side {west east} indices {{1 0} {2 3}} {
  set net $source
  set x $center_x
  foreach index $indices {
    set pin [lindex $partition_pins $index]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set steps [expr {int(ceil(abs($pin_x - $x) / double($spacing)))}]
    for {set step 1} {$step < $steps} {incr step} {
      set at [expr {$x + ($pin_x - $x) * $step / $steps}]
      set net [add_buffer clkbuf_partition_${side}_[incr repeaters] BUFx12f_ASAP7_75t_L $at $channel_y $net]
    }
    set x $pin_x
    set driven [add_buffer clkbuf_partition$index BUFx24_ASAP7_75t_L $pin_x \
      [expr {[$box yMin] - 2 * $dbu}] $net]
    $pin connect $driven
    dict set drivers $index [$block findInst clkbuf_partition$index]
  }
}

# Clock tree latency of the partition's view at each corner, in ps. Views
# written from the placed partition time their arcs with an ideal clock,
# so with VIEW_LATENCY=0 such views are balanced at their pins instead.
proc view_latency {corner} {
  if {!$::env(VIEW_LATENCY)} { return 0.0 }
  set handle [open [partition_lib $corner]]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\).*?max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
      $text -> value]} {
    error "cts: no max_clock_tree_path on clk in [partition_lib $corner]"
  }
  return $value
}

# mean arrival at the top's registers and arrival at each partition's pin
# plus its view's latency, in ps, at one corner
proc arrivals {corner} {
  global partition_pins
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [dict get $corners $corner]
  }
  set found [list registers [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach index {0 1 2 3} {
    set pin [get_pins u_partition$index/clk]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend found $index [expr {1e12 * [dict get $at clk $corner] + [view_latency $corner]}]
  }
  return $found
}

# a run of delay buffers between a net and some of its loads
set pads 0
proc pad {net loads count x y} {
  global pads
  foreach load $loads { $load disconnect }
  for {set step 0} {$step < $count} {incr step} {
    set net [add_buffer clkbuf_pad_[incr pads] BUFx4_ASAP7_75t_L $x $y $net]
  }
  foreach load $loads { $load connect $net }
}

# Balance at the slow corner, where the view's latency is longest: the
# register trees wait for the latest partition, behind delay buffers on the
# trunk after the partition root's tap, and every partition branch is
# padded to the registers' mean arrival.
lassign [$root getLocation] root_x root_y
# The trunk's run is cut short of the gap and the delay of one buffer is
# measured on it, so that no branch overshoots and sets the registers back
# again. Partition branches take the nearest whole number of buffers: cut
# short, partition 3 stayed 26 ps ahead of the registers and its core inputs
# missed setup by 35 ps. What is left is under half a buffer's delay.
set pad_ps 18.0
for {set round 1} {$round <= 6} {incr round} {
  set found [arrivals slow]
  set registers [dict get $found registers]
  set late [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {dict get $found $index}]]
  puts [format "cts: round %d, registers %.1f ps, partitions %s ps" $round $registers \
    [join [lmap index {0 1 2 3} {format %.1f [dict get $found $index]}] " "]]
  set changed 0
  if {$late - $registers > $pad_ps / 2} {
    set loads {}
    foreach load [$trunk getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getName] ne "clkbuf_partition_root"} { lappend loads $load }
    }
    set count [expr {max(1, int(($late - $registers) / $pad_ps))}]
    pad $trunk $loads $count $root_x $root_y
    set pad_ps [expr {max(5.0, ([dict get [arrivals slow] registers] - $registers) / $count)}]
    set changed 1
  } else {
    foreach index {0 1 2 3} {
      set gap [expr {$registers - [dict get $found $index]}]
      if {$gap >= $pad_ps / 2} {
        set driver [[dict get $drivers $index] findITerm A]
        lassign [[dict get $drivers $index] getLocation] x y
        pad [$driver getNet] [list $driver] [expr {int(round($gap / $pad_ps))}] $x $y
        set changed 1
      }
    }
  }
  if {!$changed} break
}
foreach corner {slow fast} {
  set found [arrivals $corner]
  puts [format "cts: %s registers %.1f ps, partitions with their view latency %s ps" $corner \
    [dict get $found registers] [join [lmap index {0 1 2 3} {format %.1f [dict get $found $index]}] " "]]
}
puts "cts: $repeaters partition repeaters, $pads delay buffers"

# leaves of the tree: buffer outputs that clock scan flops and hang from
# clk through buffers only, not behind a clock gate
proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}
proc from_clk {net} {
  while {![llength [$net getBTerms]]} {
    set driver [output_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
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
  if {$flops && [from_clk $net]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
puts "cts: [llength $leaves] register leaves of clk on the free tree"

# Each memory hangs on a buffer of its own, a sibling of its nearest leaf's
# buffer on the same input net, so that its arrival is the leaf's and the
# leaf's registers keep theirs. Hung on the leaf itself, the four clock pins
# of a queue's two memories slowed that leaf by about 100 ps and set its
# registers 140 ps after the mean (skew 210 ps at global route).
set memories [dict create]
foreach pin $memory_clock_pins {
  dict lappend memories [[$pin getInst] getName] $pin
}
set memory_buffers 0
dict for {name pins} $memories {
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf for $name" }
  set leaf_buffer [[output_pin $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set net [add_buffer clkbuf_memory_[incr memory_buffers] [[$leaf_buffer getMaster] getName] $x $y $parent]
  foreach pin $pins { $pin connect $net }
  puts [format "cts: %s on its own buffer beside %s, %.1f um from the leaf" $name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

estimate_parasitics -placement
join_west_end
detailed_placement

# Port budgets follow the built tree: with clock_tree_built set, the
# constraints take their reference pin at the registers' mean arrival.
# scan_enable stays free, as in placement.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]
estimate_parasitics -placement
report_top_stage 5_cts_tree

# setup first, then hold at both corners with a margin for the views
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 30
join_west_end
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 85 -max_buffer_percent 30
join_west_end
detailed_placement
check_placement -verbose

global_connect
write_db $build/5_cts.odb

estimate_parasitics -placement
report_top_stage 5_cts
report_clock_skew -digits 1 > $build/reports/5_cts_skew.txt
