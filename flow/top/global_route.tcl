source flow/top/load.tcl
source flow/top/report.tcl
source flow/hold_mend.tcl
set reports $build/reports
file mkdir $reports
read_db $build/5_cts.odb
read_top_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
keep_abutted_nets

# the buffers of a partition's clock branch: its own buffer, and every
# delay buffer or trunk repeater in front of it whose output drives nothing
# else, so that a swap there moves this partition's pin alone. The end
# partitions (0 and 3) get no delay buffers at the tree stage and their
# taps can already be RVT, so each end partition's branch also holds the
# three trunk repeaters that drive only it, to leave the trim something to
# slow.
proc partition_branch {inst} {
  set block [ord::get_db_block]
  set tap [$block findInst clkbuf_[$inst getName]]
  if {$tap eq "NULL"} { error "trim_partition_clocks: no clkbuf_[$inst getName]" }
  set buffers [list $tap]
  set pin [$tap findITerm A]
  while {1} {
    set driver ""
    set loads 0
    foreach term [[$pin getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver $term } else { incr loads }
    }
    if {$driver eq "" || $loads != 1 || [[$pin getNet] getBTerms] ne ""} break
    if {![string match clkbuf_pad_* [[$driver getInst] getName]] &&
        ![string match clkbuf_trunk_* [[$driver getInst] getName]]} break
    lappend buffers [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
  return $buffers
}

# the master one flavor slower (step 1) or faster (-1), or {} at the end
proc flavor_step {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavor]} { return {} }
  set index [expr {[lsearch -exact $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return {} }
  set found [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$found eq "NULL" ? {} : $found}]
}

proc partition_clock_arrivals {} {
  # arrivals are read from the graph once timing is brought up to date
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
    set pin [get_pins [$inst getName]/clk]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at clk slow]} { error "trim_partition_clocks: no clk arrival at SS on [$inst getName]/clk" }
    dict set found $inst [expr {1e12 * [dict get $at clk slow]}]
  }
  return $found
}

proc partition_clock_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A partition's pin at SS with the given swaps ({buffer master} pairs)
# made, which are then taken back.
proc trial_arrival {inst swaps} {
  set before {}
  foreach {buffer master} $swaps {
    set before [linsert $before 0 [list $buffer [$buffer getMaster]]]
    $buffer swapMaster $master
  }
  estimate_parasitics -global_routing
  set at [dict get [partition_clock_arrivals] $inst]
  foreach pair $before {
    lassign $pair buffer master
    $buffer swapMaster $master
  }
  return $at
}

# Rounds of one change a partition: each buffer of its branch is tried one
# flavor either way, and the change that brings its pin nearest the latest
# pin at SS is kept if it gains at least 1 ps. Where no single swap gains,
# pairs are tried, one buffer a flavor slower and another a flavor faster,
# since a delay buffer's swap to RVT alone can overshoot.
proc trim_partition_clocks {} {
  estimate_parasitics -global_routing
  set arrivals [partition_clock_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "trim_partition_clocks: before, SS %s, spread %.1f ps" \
    [join [lmap {inst at} $arrivals {format "%s %.1f" [$inst getName] $at}] ", "] \
    [partition_clock_spread $arrivals]]
  for {set round 1} {$round <= 4} {incr round} {
    set changes 0
    foreach inst [dict keys $arrivals] {
      set error [expr {abs([dict get $arrivals $inst] - $target)}]
      if {$error < 2.5} continue
      set singles {}
      set slower {}
      set faster {}
      foreach buffer [partition_branch $inst] {
        foreach step {1 -1} {
          set other [flavor_step [$buffer getMaster] $step]
          if {$other eq {}} continue
          lappend singles [list $buffer $other]
          if {$step > 0} { lappend slower [list $buffer $other] } else { lappend faster [list $buffer $other] }
        }
      }
      set pairs {}
      foreach up $slower {
        foreach down $faster {
          if {[lindex $up 0] ne [lindex $down 0]} { lappend pairs [concat $up $down] }
        }
      }
      set best {}
      foreach candidates [list $singles $pairs] {
        foreach swaps $candidates {
          set at [trial_arrival $inst $swaps]
          if {abs($at - $target) < $error - 1.0} {
            set error [expr {abs($at - $target)}]
            set best $swaps
          }
        }
        if {$best ne {}} break
      }
      if {$best eq {}} continue
      foreach {buffer master} $best {
        $buffer swapMaster $master
      }
      incr changes
      puts [format "trim_partition_clocks: round %d, %s" $round \
        [join [lmap {buffer master} $best {format "%s %s" [$buffer getName] [$master getName]}] ", "]]
    }
    estimate_parasitics -global_routing
    set arrivals [partition_clock_arrivals]
    if {!$changes} break
  }
  puts [format "trim_partition_clocks: after, SS %s, spread %.1f ps" \
    [join [lmap {inst at} $arrivals {format "%s %.1f" [$inst getName] $at}] ", "] \
    [partition_clock_spread $arrivals]]
}

# The partitions' abstracts block M1 to M6, so only M7 crosses them and
# every horizontal bus below it takes the south channel. M1 serves pin
# access only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 0.25

# Global routing stops on overflow, so that a congested placement never
# reaches the detailed router.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose

# Constraints against the built tree, scan_enable free as in placement, read
# on the global routes: the port budgets take their reference register at
# the registers' mean arrival when they are read. Read on placement
# estimates, they would take a register whose arrival the global routes
# move far from the mean, and the ports' paths would be repaired against
# that register.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]

# Repair against the global routes, then reroute what moved. Sign-off's
# extraction reads routed slews over this estimate, so slew keeps the
# partition's margin of a quarter.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -max_utilization 85
repair_timing -setup -setup_margin 5 -max_utilization 85
# Setup repair clones and resizes after the slew repair and can leave new
# slew misses that routing keeps, so the slew repair runs again after it.
repair_design -slew_margin 25 -max_utilization 85

# The partitions' clock pins against each other, on the global routes. The
# tree is balanced at placement on estimated wires, and global routing
# spreads the trunk's branches to the partitions nearly as far apart as
# routing does, so the global routes foretell them. Each partition's branch
# is trimmed towards the latest pin by swapping the buffers that drive only
# that branch to other flavors, which keeps every footprint and wire. The
# latest and not the mean, since an early partition is what fails, in setup
# at SS on its core inputs and in hold at FF from its outputs into the
# channel registers beside its pins. The flat clock figure also limits how
# far the earliest partition may run before the top's register mean.
trim_partition_clocks

# repair_timing -hold stops this stage when its buffers find no legal site
# within the legalizer's reach (DPL-0036), so hold is repaired here by
# mend_hold, which legalizes as the rest of the top does. Hold is repaired
# on the global routes, which carry the clock's wires, rather than on
# placement estimates after the tree, and the margin keeps the partition's
# 10 ps.
proc mend_hold_legalize {} {
  join_west_end
  detailed_placement -max_displacement {60 60}
}
global_route -start_incremental
join_west_end
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
# A margin of 15 ps, since endpoints mended to 10 ps on the global routes
# can fall below 0 ps after routing. The fast corner gets a second call,
# that is up to eight rounds.
# The nets between the port buffer band and the partitions' core pins are
# dont_touch, so the hold mend leaves their pins to the band's own step below.
rename insert_buffer insert_buffer_anywhere
proc insert_buffer {args} {
  set index [lsearch -exact $args -load_pins]
  if {$index >= 0} {
    foreach pin [lindex $args [expr {$index + 1}]] {
      if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
        puts "mend_hold: [get_full_name $pin] is on a kept band net, left to the band's hold step"
        return
      }
    }
  }
  insert_buffer_anywhere {*}$args
}
foreach corner {fast fast slow} {
  mend_hold $corner 15 100 -global_routing
}
# The calls above leave an endpoint whose setup keeps less than 100 ps,
# such as the L2 arbiter's staging to head_request paths, whose AO21 in
# front of the register also takes the setup-critical select. A last call
# buffers them where setup keeps 50 ps, since a BUFx2 takes about 30 ps of
# it at SS, on the endpoint or else on the first pin back along the hold
# path (the AO21's data input) through which setup keeps it.
set ::mend_hold_branches 1
mend_hold fast 15 50 -global_routing
set ::mend_hold_branches 0

# The partitions' scan inputs get a margin of 30 ps, because after routing
# the top's register tree, whose mean sets the port budgets' reference
# register, arrives earlier at FF, the partition's clock pin later, and the
# partition's routed view holds the pin longer. The buffer goes in front of
# the buffer that drives the partition pin, where its own load is short,
# since a BUFx2 on the partition pin itself would drive the wire to the pin
# and cost far more setup. It goes in where setup through that pin keeps
# 60 ps.
proc mend_scan_pins_hold {margin_ps setup_room_ps} {
  set inserted 0
  set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  for {set round 1} {$round <= 4} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -scenes fast -to [get_pins u_partition*/scan_in*] \
                    -group_path_count 100 -endpoint_path_count 1 -slack_max $margin_ps] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    # path ends of one search are gone after the next, so setup is read after
    set pins {}
    foreach name $names {
      set target $name
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      if {[llength $driver] == 1 && [string match BUF* [get_property [$driver instance] ref_name]]} {
        set target [get_full_name [get_pins [get_full_name [$driver instance]]/A]]
      }
      set through [get_property [get_pins $target] slack_max]
      if {$through ne "" && $through >= $setup_room_ps && $target ni $pins} { lappend pins $target }
    }
    puts "mend_scan_pins_hold: round $round, [llength $names] partition scan inputs under $margin_ps ps at FF,\
      [llength $pins] buffered where setup keeps $setup_room_ps ps"
    if {![llength $pins]} break
    global_route -start_incremental
    estimate_parasitics -placement
    foreach name $pins {
      set index [incr ::mend_hold_count]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name hold_mend_$index -net_name hold_mend_net_$index
      incr inserted
    }
    mend_hold_legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  return $inserted
}
mend_scan_pins_hold 30 60
rename insert_buffer {}
rename insert_buffer_anywhere insert_buffer

# Hold at the partitions' core pins, which the corrected partition views
# time with the partition's derates: each band buffer in front of a pin
# under the margin at FF goes one flavor slower (SLVT to LVT to RVT), which
# keeps its footprint and wires, where setup through it keeps 25 ps at SS.
proc band_hold_swaps {margin room} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    # path ends of one search are gone after the next, and after a swap
    set names {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} { lappend names [get_full_name $pin] }
    }
    set chosen {}
    foreach name $names {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      if {$net eq "" || ![[sta::sta_to_db_net $net] isDoNotTouch]} continue
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {![string match band_* [$inst getName]]} continue
      set setup [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
      if {$setup eq "" || [get_property $setup slack] < $room} continue
      set other [flavor_step [$inst getMaster] 1]
      if {$other ne {} && ![dict exists $chosen $inst]} { dict set chosen $inst $other }
    }
    dict for {inst other} $chosen {
      # the kept buffer is released for the swap alone
      $inst setDoNotTouch 0
      $inst swapMaster $other
      $inst setDoNotTouch 1
    }
    incr total [dict size $chosen]
    puts "band_hold_swaps: round $round, [llength $names] endpoints under $margin ps at FF,\
      [dict size $chosen] band buffers one flavor slower"
    if {![dict size $chosen]} break
  }
  return $total
}
# The margin is 30 ps, twice the mend's, because after routing the top's
# register tree (the port budgets' reference) arrives earlier at FF, the
# partitions' clock pins later, and the routed views' hold constraints at
# the core pins stand over the global-route views'.
band_hold_swaps 30 25
check_placement -verbose

# ASAP7's LEF states no antenna rule and the kit has no diode, so the check
# stands where a repair would be
check_antennas -report_file $reports/6_global_route_antennas.txt

global_connect
write_db $build/6_1_global_route.odb
write_guides $build/6_1_global_route.guide

estimate_parasitics -global_routing
report_top_stage 6_global_route
