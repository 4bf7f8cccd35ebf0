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
# come off, and each memory gets a tap of the trunk of its own below.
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

# The partitions' clock pins come off as well. Left on, the builder puts
# them and the clock gates on one macro tree and balances it against the
# registers with a long chain of delay buffers, so their branches are built
# below by hand. One builder tree for all of the top's registers leaves too
# much skew across the strip, so the builder makes only local trees here,
# below taps of a hand-built trunk.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $partitions]
set partition_pins {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  lappend partition_pins $pin
  $pin disconnect
}

# Register regions: the sinks of clk in each section of the strip, split
# where they leave a gap of more than 30 um along it, so that no local tree
# spans two distant clusters.
set die [$block getDieArea]
set clock_net [[$block findBTerm clk] getNet]
set sections [clock_sections $partitions $die]
set by_section {}
foreach pin [$clock_net getITerms] {
  set box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend by_section [section_at $sections $x] [list $x $pin]
}
set gap [expr {30 * $dbu}]
set clusters {}
dict for {section sinks} $by_section {
  set last ""
  foreach sink [lsort -integer -index 0 $sinks] {
    if {$last eq "" || [lindex $sink 0] - $last > $gap} { lappend clusters [list $section {}] }
    lset clusters end 1 [concat [lindex $clusters end 1] [list $sink]]
    set last [lindex $sink 0]
  }
}

# a cluster of fewer than 16 sinks joins the nearest other one
proc span {cluster} {
  set sinks [lindex $cluster 1]
  return [list [lindex $sinks 0 0] [lindex $sinks end 0]]
}
while {[llength $clusters] > 1} {
  set small [lsearch -exact [lmap cluster $clusters {expr {[llength [lindex $cluster 1]] < 16}}] 1]
  if {$small < 0} break
  lassign [span [lindex $clusters $small]] low high
  set best -1
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    if {$index == $small} continue
    lassign [span [lindex $clusters $index]] other_low other_high
    set distance [expr {max($other_low - $high, $low - $other_high, 0)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lset clusters $best 1 [lsort -integer -index 0 [concat [lindex $clusters $best 1] [lindex $clusters $small 1]]]
  set clusters [lreplace $clusters $small $small]
}

set regions {}
set parts {}
set region_flops [dict create]
set region_gates [dict create]
foreach cluster [lsort -integer -index 0 [lmap cluster $clusters {list [lindex [span $cluster] 0] $cluster}]] {
  lassign [lindex $cluster 1] section sinks
  set count [llength [lsearch -all -index 0 $clusters $section]]
  set region $section
  if {$count > 1} {
    dict incr parts $section
    set region ${section}_[dict get $parts $section]
  }
  dict set regions $region [span [list $section $sinks]]
  foreach sink $sinks {
    set pin [lindex $sink 1]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend region_gates $region $inst
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict lappend region_flops $region $pin
    } else {
      error "cts: $master [$inst getName] on clk is neither a register nor a clock gate"
    }
  }
}

# region whose registers lie nearest along the strip
proc region_at {x} {
  global regions
  set best ""
  dict for {region range} $regions {
    lassign $range low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

# Groups are balanced one against another: a region's free registers, the
# registers behind each clock gate, each memory and each partition. Each
# group has a pin in front of which its delay buffers go.
set group_of [dict create]
set gated_nets {}
dict for {region pins} $region_flops {
  foreach pin $pins { dict set group_of [[$pin getInst] getName] [list region $region] }
}
dict for {region gates} $region_gates {
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    foreach pin [$gated getITerms] {
      if {[$pin isInputSignal]} { dict set group_of [[$pin getInst] getName] [list gate [$gate getName]] }
    }
  }
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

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

# Taps of the trunk: a buffer at the centroid of each region's free
# registers and one at the centroid of its clock gates, and a BUFx24 under
# each partition's clock pin for its 11 fF and the wire to it.
set taps {}
dict for {region pins} $region_flops {
  lassign [centroid [lmap pin $pins {$pin getInst}]] x y
  lappend taps [list top clkbuf_region_$region BUFx12f_ASAP7_75t_L $x $y $pins]
}
dict for {region gates} $region_gates {
  lassign [centroid $gates] x y
  lappend taps [list top clkbuf_gates_$region BUFx12f_ASAP7_75t_L $x $y [lmap gate $gates {$gate findITerm CLK}]]
}
set memories [dict create]
foreach pin $memory_clock_pins {
  dict lappend memories [[$pin getInst] getName] $pin
}
set memory_nets {}
dict for {name pins} $memories {
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer clkbuf_memory_[expr {[dict size $memory_nets] + 1}]
  lappend taps [list top $buffer BUFx16f_ASAP7_75t_L [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}] $pins]
  dict set memory_nets $name ${buffer}_clock
}
foreach inst $partitions pin $partition_pins {
  set box [$pin getBBox]
  lappend taps [list partition clkbuf_[$inst getName] BUFx24_ASAP7_75t_L [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {[$box yMin] - 2 * $dbu}] [list $pin]]
}

# The trunk runs from the clock pin along the south channel to a root at
# the middle of the strip. From the root, one pair of runs west and east
# feeds the partitions, and a second pair the top's taps behind a buffer
# of their own, the top root. The delay that every top group lacks goes in
# front of the top root, where it is common to all paths between the
# top's registers and costs no on-chip variation. Repeaters stand at most
# 60 um apart, and each tap hangs on its run's net that passes it.
set channel_y [expr {[[[lindex $partitions 0] getBBox] yMin] / 2}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spacing [expr {60 * $dbu}]
set repeaters 0
proc run {net from to} {
  global channel_y spacing repeaters
  set steps [expr {max(1, int(ceil(abs($to - $from) / double($spacing))))}]
  set found [list [list $from $net]]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / $steps}]
    set net [add_buffer clkbuf_trunk_[incr repeaters] BUFx12f_ASAP7_75t_L $x $channel_y $net]
    lappend found [list $x $net]
  }
  return $found
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [lindex [run $clock_net [$port_box xMax] $center_x] end 1]
set sources [dict create partition $root top [add_buffer clkbuf_top_root BUFx12f_ASAP7_75t_L $center_x $channel_y $root]]
foreach kind {partition top} {
  set west $center_x
  set east $center_x
  foreach tap $taps {
    if {[lindex $tap 0] ne $kind} continue
    set west [expr {min($west, [lindex $tap 3])}]
    set east [expr {max($east, [lindex $tap 3])}]
  }
  set source [dict get $sources $kind]
  set runs [list [run $source $center_x $west] [run $source $center_x $east]]
  foreach tap $taps {
    lassign $tap tap_kind name master x y pins
    if {$tap_kind ne $kind} continue
    set input $source
    foreach stop [lindex $runs [expr {$x >= $center_x}]] {
      lassign $stop stop_x net
      if {abs($stop_x - $center_x) <= abs($x - $center_x)} { set input $net }
    }
    foreach pin $pins { $pin disconnect }
    set output [add_buffer $name $master $x $y $input]
    foreach pin $pins { $pin connect $output }
  }
}
puts "cts: trunk and runs of $repeaters repeaters, [llength $taps] taps"
dict for {region pins} $region_flops {
  set gates [expr {[dict exists $region_gates $region] ? [llength [dict get $region_gates $region]] : 0}]
  set modules {}
  foreach pin $pins { dict incr modules [lindex [split [[$pin getInst] getName] .] 0] }
  puts [format "cts: region %-12s %5d free registers, %3d clock gates, %s" $region [llength $pins] $gates \
    [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 7] " "]]
}

# Local trees: one for each region's free registers, one over its clock
# gates, one behind each gate, and apb_clk's own.
set tree_nets {}
foreach region [dict keys $region_flops] { lappend tree_nets clkbuf_region_${region}_clock }
foreach region [dict keys $region_gates] { lappend tree_nets clkbuf_gates_${region}_clock }
lappend tree_nets {*}$gated_nets [[[$block findBTerm apb_clk] getNet] getName]
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -no_obstruction_aware -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

estimate_parasitics -placement
join_west_end
detailed_placement

# Clock tree latency inside a partition at each corner, in ps: the middle
# of the shortest and longest clock paths that its view states. Views
# written from the placed partition time their arcs with an ideal clock, so
# with VIEW_LATENCY=0 such views are balanced at their pins instead.
proc view_latency {corner} {
  if {!$::env(VIEW_LATENCY)} { return 0.0 }
  lassign [view_clock_paths [partition_lib $corner]] shortest longest
  return [expr {($shortest + $longest) / 2}]
}

# mean arrival of each group in ps at the slow and the fast corner, a
# partition's with its view's latency
proc arrivals {} {
  global group_of partitions memory_nets
  estimate_parasitics -placement
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $group_of $name]} continue
    dict lappend sums [dict get $group_of $name] $corners
  }
  dict for {name net} $memory_nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      dict lappend sums [list memory $name] [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    }
  }
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    foreach corner {slow fast} {
      dict set at $corner [expr {[dict get $at $corner] + 1e-12 * [view_latency $corner]}]
    }
    dict set sums [list partition [$inst getName]] [list $at]
  }
  set found {}
  dict for {group list} $sums {
    set times {}
    foreach corner {slow fast} {
      set total 0.0
      foreach corners $list { set total [expr {$total + [dict get $corners $corner]}] }
      lappend times [expr {1e12 * $total / [llength $list]}]
    }
    dict set found $group $times
  }
  return $found
}

# pin in front of which a group's delay buffers go
proc group_pin {group} {
  global block memory_nets
  lassign $group kind name
  switch $kind {
    top { return [[$block findInst clkbuf_top_root] findITerm A] }
    region { return [[$block findInst clkbuf_region_$name] findITerm A] }
    gates { return [[$block findInst clkbuf_gates_$name] findITerm A] }
    partition { return [[$block findInst clkbuf_$name] findITerm A] }
    gate { return [[$block findInst $name] findITerm CLK] }
    memory { return [[$block findInst [regsub {_clock$} [dict get $memory_nets $name] ""]] findITerm A] }
  }
}

# Delay buffers stand beside the pin, or on the trunk in front of a tap.
# A memory's stand in the south channel below its clock driver, because
# beside the driver, between the queue memories, a chain of them shares a
# short row segment with the memory clock drivers and a tree buffer and
# draws more VSS drop there than the top's 2% allows.
set pads 0
set removed 0
proc pad {group count} {
  global pads channel_y
  set pin [group_pin $group]
  lassign [[$pin getInst] getLocation] x y
  if {[lindex $group 0] in {top region gates partition memory}} { set y $channel_y }
  set net [$pin getNet]
  $pin disconnect
  for {set step 0} {$step < $count} {incr step} {
    set net [add_buffer clkbuf_pad_[incr pads] BUFx4_ASAP7_75t_L $x $y $net]
  }
  $pin connect $net
}

# What a group is balanced on. The top's groups count the mean of their
# slow arrival and their fast one scaled by the ratio of a delay buffer's
# fast and slow delay, because the far regions, whose branches hold more
# wire than buffers, come late at the fast corner when balanced at the slow
# corner alone. Each partition's registers are put on the mean of the top's
# registers at the slow corner, which the boundary budget of the core
# ports needs (design review, R24), less a lead for what routing moves.
# The partitions' routed registers land some way off the place that this
# balance, on the partition's global-route views, gives them, and the flat
# clock figure allows 10 ps between them and the top's mean at SS. The lead
# of 6 ps is the middle of what the release runs' routed netlists gave
# (runs/release_run.rst). A smaller lead balances the top's groups earlier
# rather than the partitions later, which takes hold at FF from the paths
# into the release queues' SRAMs; the ECO's repair mends what that leaves.
set ratio 0.6
set partition_lead 6.0
proc balance_values {found} {
  global ratio group_size
  set registers 0
  set slow_sum 0.0
  set combined_sum 0.0
  set values {}
  dict for {group times} $found {
    lassign $times slow fast
    dict set values $group [expr {($slow + $fast / $ratio) / 2}]
    if {[dict exists $group_size $group]} {
      set size [dict get $group_size $group]
      incr registers $size
      set slow_sum [expr {$slow_sum + $size * $slow}]
      set combined_sum [expr {$combined_sum + $size * [dict get $values $group]}]
    }
  }
  set offset [expr {($combined_sum - $slow_sum) / $registers}]
  dict for {group times} $found {
    if {[lindex $group 0] eq "partition"} {
      dict set values $group [expr {[lindex $times 0] + $offset + $::partition_lead}]
    }
  }
  return $values
}
set group_size {}
foreach group [dict values $group_of] { dict incr group_size $group }

proc spread {found} {
  set text {}
  foreach corner {0 1} name {slow fast} {
    set times [lmap times [dict values $found] {lindex $times $corner}]
    lappend text [format "%s %.1f to %.1f ps" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [join $text ", "]
}

# Every group is padded up to the latest. First, what all of the top's
# groups lack goes in front of the top root. The first round then pads the
# taps of the trunk, the clock gates of a region together by what the
# earliest of them lacks, and counts 25 ps a buffer, more than one gives,
# so that no group overshoots.
set initial [arrivals]
set values [balance_values $initial]
set target [tcl::mathfunc::max {*}[dict values $values]]
puts "cts: before padding, groups at [spread $initial]"
set common [expr {int([tcl::mathfunc::min {*}[lmap group [dict keys $values] {
  expr {[lindex $group 0] eq "partition" ? 1e9 : $target - [dict get $values $group]}
}]] / 25.0)}]
if {$common} { pad {top {}} $common }
set values [balance_values [arrivals]]
set first {}
dict for {region gates} $region_gates {
  set lacking [tcl::mathfunc::min {*}[lmap gate $gates {
    expr {$target - [dict get $values [list gate [$gate getName]]]}
  }]]
  set count [expr {int($lacking / 25.0)}]
  if {!$count} continue
  pad [list gates $region] $count
  foreach gate $gates { dict set first [list gate [$gate getName]] [expr {$common + $count}] }
}
dict for {group value} $values {
  if {[lindex $group 0] eq "gate"} continue
  set count [expr {int(($target - $value) / 25.0)}]
  set total [expr {$count + ([lindex $group 0] eq "partition" ? 0 : $common)}]
  if {$count} { pad $group $count }
  if {$total} { dict set first $group $total }
}

# the delay of one buffer at each corner, and the target again with the
# ratio of the two
set found [arrivals]
set slow 0.0
set fast 0.0
set count 0
dict for {group buffers} $first {
  lassign [dict get $initial $group] slow_before fast_before
  lassign [dict get $found $group] slow_after fast_after
  set slow [expr {$slow + $slow_after - $slow_before}]
  set fast [expr {$fast + $fast_after - $fast_before}]
  incr count $buffers
}
if {$count} {
  set pad_ps [expr {$slow / $count}]
  set ratio [expr {$fast / $slow}]
} else {
  set pad_ps 25.0
}
set target [tcl::mathfunc::max {*}[dict values [balance_values $initial]]]
puts [format "cts: round 1, %d delay buffers of %.1f ps, %.2f as much at the fast corner, groups at %s" \
  $pads $pad_ps $ratio [spread $found]]

proc unpad {group} {
  set pin [group_pin $group]
  set driver [output_pin [$pin getNet]]
  if {$driver eq "" || ![string match clkbuf_pad_* [[$driver getInst] getName]]} { return 0 }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set output [$pin getNet]
  $pin disconnect
  incr ::removed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $input
  return 1
}

# Later rounds pad each group by the nearest whole number of buffers, and
# take buffers off one that is late. A round settles the taps of the trunk
# first and the clock gates behind them after, on arrivals measured afresh,
# so that a gate does not chase its tap.
proc balance {rounds} {
  global target pad_ps pads removed
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach kinds {{region memory partition} gate} {
      dict for {group value} [balance_values [arrivals]] {
        if {[lindex $group 0] ni $kinds} continue
        set count [expr {int(round(($target - $value) / $pad_ps))}]
        if {$count > 0} {
          pad $group $count
          set changed 1
        }
        for {} {$count < 0 && [unpad $group]} {incr count} { set changed 1 }
      }
    }
    if {!$changed} break
    puts [format "cts: balance, %d delay buffers, groups at %s" [expr {$pads - $removed}] [spread [arrivals]]]
  }
}

# The buffers move in legalization, so the rounds go on once it is done.
balance 5
join_west_end
detailed_placement
balance 2
join_west_end
detailed_placement

# Half a buffer is left either way. Swapping a group's own delay buffer
# or tap from LVT to RVT adds about 5 ps, to SLVT takes off about 3, and
# keeps its footprint, so the last rounds trim each group by such swaps.
proc trim {group step {count 1}} {
  set db [ord::get_db]
  set pin [group_pin $group]
  set buffers {}
  set tap [$pin getInst]
  while {1} {
    set driver [output_pin [$pin getNet]]
    if {$driver eq "" || ![string match clkbuf_pad_* [[$driver getInst] getName]]} break
    lappend buffers [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
  if {[string match BUF* [[$tap getMaster] getName]]} { lappend buffers $tap }
  set order [expr {$step > 0 ? {{SL L} {L R}} : {{R L} {L SL}}}]
  set swapped 0
  foreach swap $order {
    lassign $swap from to
    foreach buffer $buffers {
      set master [[$buffer getMaster] getName]
      if {$swapped == $count || ![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]} continue
      $buffer swapMaster [$db findMaster $stem$to]
      incr swapped
    }
  }
  return $swapped
}
for {set round 1} {$round <= 8} {incr round} {
  set changed 0
  foreach kinds {{region memory partition} gate} {
    dict for {group value} [balance_values [arrivals]] {
      if {[lindex $group 0] ni $kinds} continue
      set lacking [expr {$target - $value}]
      if {$lacking > 2.5} {
        incr changed [trim $group 1 [expr {max(1, int($lacking / 6))}]]
      } elseif {$lacking < -1.5} {
        incr changed [trim $group -1 [expr {max(1, int(-$lacking / 4))}]]
      }
    }
  }
  puts "cts: trim, $changed delay buffers swapped"
  if {!$changed} break
}
set found [arrivals]
puts "cts: balanced, groups at [spread $found]"
dict for {group times} $found {
  puts [format "cts:   %-48s slow %6.1f fast %6.1f ps" $group {*}$times]
}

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
