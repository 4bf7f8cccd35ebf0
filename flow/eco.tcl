# Timing ECO on a routed database, shared by both levels. The level's own
# script loads the database, the libraries of both corners and the
# constraints with the extracted parasitics, sets eco_setup_margin,
# eco_swap_margin, eco_hold_margin and eco_legalize (a procedure that
# legalizes the placement) and runs in one of the modes that ECO_MODE names
# (flow/eco_stage.sh runs them in turn):
#   plan   plans threshold swaps (eco_plan_swaps) and writes no database;
#   full   applies the planned swaps (eco_apply_swaps), then eco_repair,
#          which returns the number of cells that are new, moved or resized,
#          and routes them (eco_route), which fails on a violation or an
#          open net;
#   swaps  applies the planned swaps and routes nothing;
#   none   fills and writes the routed database as it stands.
# Only the nets whose pins changed or whose cells moved lose their wires,
# with the few that the router would stop on (eco_split_in_pin_nets); every
# other wire stays as the router left it unless the new routes need its room.

# A threshold swap changes only the implant: the cell libraries of the three
# flavors draw every pin and obstruction on the routing layers alike (their
# LEFs differ only in the RVT, LVT and SLVT layers), so a swapped cell needs
# no room and its neighbours keep their wires. Cells are compared by their
# master without the flavor. A swap by the resizer inside an incremental
# global route does remove the wires of the swapped cell's own nets, which
# eco_repair finds and routes again.
proc eco_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# parasitics of the routed wires, extracted by flow/extract.tcl in a session
# of its own and read for each corner; the constraints measure the mean
# clock arrival, so the level's script reads them before its SDC and again
# after it
proc eco_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  foreach corner {slow fast} {
    puts [format "eco %s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# Threshold swaps are planned in a session of their own (ECO_MODE=plan) and
# applied by the ECO session with odb's swapMaster before anything else. The
# resizer's swap inside an incremental global route marks the swapped cell's
# nets for rerouting and removes their wires, which leaves the detailed
# route more than the ECO's time allows. swapMaster alone keeps every wire,
# since the flavors draw the same shapes on the routing layers. The planning
# session's database, whatever the resizer did to its wires, is not written.
proc eco_base_name {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} footprint
  return $footprint
}

proc eco_wired_nets {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  return $wired
}

# The resizer judges a swap on parasitics that it estimates from placement
# for the swapped cell's nets, and swaps that pass on the estimate can fail
# setup once applied with the extracted parasitics kept. Each round
# therefore reads the extracted parasitics again and repeats the repair,
# until setup holds the margin on them or a round swaps nothing more.
#
# A plan can still read better in its own session than once applied in a
# new one. A plan session therefore starts from the swaps of an earlier
# plan in FILE, applied by swapMaster and measured as they will be applied,
# plans more from there and writes them all; flow/eco_stage.sh runs it
# until the applied swaps hold the margin or a session adds none.
#
# The swap repair also swaps the inputs of commutative gates (RSZ-0043),
# which no swap list carries and which needs routing. The extracted
# parasitics then no longer match those nets (STA-1651 on reading them
# again), so the nets lose their wires' delay and the plan reads better
# than the swaps applied alone. The repair therefore runs with
# -skip_pin_swap, and eco_check_connections stops the plan if any net's
# pins change all the same.
proc eco_connections {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc eco_check_connections {before} {
  set now [eco_connections]
  set changed {}
  dict for {net pins} $now {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} { lappend changed $net }
  }
  if {[llength $changed] || [dict size $before] != [dict size $now]} {
    error "eco: the threshold swap repair changed the connections of [llength $changed] nets\
      ([join [lrange $changed 0 4] {, }]), which a swap list cannot carry"
  }
}

proc eco_plan_swaps {margin file spef} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set connections [eco_connections]
  eco_report "before threshold swaps"
  set applied 0
  if {[file exists $file]} {
    set applied [eco_apply_swaps $file]
  }
  global eco_hold_margin
  set applied_slack [sta::worst_slack -scene slow -max]
  set applied_hold [sta::worst_slack -scene fast -min]
  puts [format "eco: plan session starts from %d applied swaps, setup %.1f ps at slow, hold %.1f ps at fast" \
    $applied $applied_slack $applied_hold]
  if {$applied && $applied_slack >= $margin && $applied_hold >= $eco_hold_margin} {
    puts "eco: the applied swaps hold the margins; the plan stands"
    return
  }
  set swapped -1
  set db [ord::get_db]
  for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -setup_margin $margin -max_utilization 90 -sequence vt_swap -skip_pin_swap
    eco_check_connections $connections
    # The swap repair also takes cells of another footprint as equivalent
    # (a hold buffer HB4xp67 for a BUFx4, for example), which
    # would need routing: such a cell gets its master back and is kept
    # from the next rounds.
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      set old [dict get $before $name]
      set master [[$inst getMaster] getName]
      if {$master ne $old && [eco_base_name $master] ne [eco_base_name $old]} {
        $inst swapMaster [$db findMaster $old]
        set_dont_touch [get_cells $name]
        puts "eco: $name kept as $old, not $master, which has another footprint"
      }
    }
    eco_read_spef $spef
    set count 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] &&
          [[$inst getMaster] getName] ne [dict get $before [$inst getName]]} { incr count }
    }
    set slack [sta::worst_slack -scene slow -max]
    puts [format "eco: threshold swap round %d: %d cells swapped, setup %.1f ps at slow on extracted parasitics" \
      $round $count $slack]
    if {$slack >= $margin || $count == $swapped} break
    set swapped $count
  }
  # then, where a level asks for it (eco_hold_cell_swaps), setup by faster
  # flavors of the kit hold buffers where hold has room
  if {$::eco_hold_cell_swaps} {
    for {set round 1} {$round <= 4} {incr round} {
      set slack [sta::worst_slack -scene slow -max]
      if {$slack >= $margin} break
      set count [eco_hold_cell_setup_swaps $margin $::eco_hold_cell_room]
      eco_read_spef $spef
      puts [format "eco: hold buffer swap round %d: %d kit hold buffers to a faster flavor, setup was %.1f ps at slow" \
        $round $count $slack]
      if {$count == 0} break
    }
  }
  # then hold, by swaps to slower flavors where setup has room (25 ps)
  for {set round 1} {$round <= 4} {incr round} {
    set hold [sta::worst_slack -scene fast -min]
    if {$hold >= $eco_hold_margin} break
    set count [eco_hold_swaps $eco_hold_margin 25]
    # the swapped cells' nets lose their extracted parasitics in this session
    eco_read_spef $spef
    puts [format "eco: hold swap round %d: %d cells to a slower flavor, hold was %.1f ps at fast" $round $count $hold]
    if {$count == 0} break
  }
  # then slew, by swaps to faster flavors
  set count [eco_slew_swaps 0.95 $eco_hold_margin]
  if {$count} { eco_read_spef $spef }
  eco_report "planned threshold swaps"
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: the threshold swap repair added cell $name"
    }
    set master [[$inst getMaster] getName]
    set old [dict get $before $name]
    if {$master eq $old} continue
    if {[eco_base_name $master] ne [eco_base_name $old]} {
      error "eco: the threshold swap repair changed $name from $old to $master"
    }
    lappend lines "$name $master"
  }
  if {[dict size $before] != [llength [$block getInsts]]} {
    error "eco: the threshold swap repair removed cells"
  }
  set out [open $file w]
  puts $out "# threshold swaps planned by the ECO's plan sessions: instance and new master"
  foreach line $lines { puts $out $line }
  close $out
  puts "eco: [llength $lines] threshold swaps planned in $file"
}

# Hold by threshold swaps: a cell on a hold path at the fast corner goes to
# the next slower flavor (SLVT to LVT, LVT to RVT) where setup through its
# output keeps ROOM ps at the slow corner. Like every swap, it keeps its
# wires (swapMaster), where a hold buffer needs new routing. Returns the
# number of cells swapped in this round.
proc eco_slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next ${base}_ASAP7_75t_R
  } else {
    return NULL
  }
  return [[ord::get_db] findMaster $next]
}

# A level may keep the cells that drive its output ports at their flavor in
# the hold swaps (eco_hold_swaps_keep_port_drivers), since their drive
# serves the level above's wire.
set ::eco_hold_swaps_keep_port_drivers 0
proc eco_drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

proc eco_hold_swaps {margin room} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      dict set candidates [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
  }
  set swapped 0
  dict for {name pin_name} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    if {$::eco_hold_swaps_keep_port_drivers && [eco_drives_port $inst]} continue
    set master [eco_slower_master $inst]
    if {$master eq "NULL"} continue
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$setup eq "" || $setup < $room} continue
    $inst swapMaster $master
    incr swapped
  }
  return $swapped
}

# Setup by threshold swaps of the kit hold buffers (HB1xp67 to HB4xp67): on
# each setup path at the slow corner with less than MARGIN ps, the first
# hold buffer that is not yet at the fastest flavor takes the next faster
# one where hold through its output keeps ROOM ps at the fast corner. Hold
# repair adds these buffers a whole cell at a time, so a path can keep far
# more hold than it needs, and the swap turns that into setup without a new
# wire. The setup swaps of the resizer do not take them, since the flow
# bars the kit hold buffers. Returns the number of cells swapped.
set ::eco_hold_cell_swaps 0
set ::eco_hold_cell_room 20
proc eco_hold_cell_setup_swaps {margin room} {
  set block [ord::get_db_block]
  # the hold buffers of each path, in path order, before any slack is asked
  set paths {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match HB*xp67_* [[$inst getMaster] getName]]} continue
      if {[eco_faster_master $inst] eq "NULL"} continue
      lappend pins [get_full_name $pin]
    }
    if {[llength $pins]} { lappend paths $pins }
  }
  set chosen {}
  foreach pins $paths {
    foreach pin_name $pins {
      set hold [get_property [get_pins $pin_name] slack_min]
      if {$hold eq "" || $hold < $room} continue
      dict set chosen [get_full_name [get_cells -of_objects [get_pins $pin_name]]] 1
      break
    }
  }
  dict for {name _} $chosen {
    set inst [$block findInst $name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [eco_faster_master $inst]
    $inst setDoNotTouch $touch
  }
  return [dict size $chosen]
}

# Slew by threshold swaps: the driver of a pin over FRACTION of the kit's
# 320 ps limit on the extracted wires goes to the next faster flavor (RVT to
# LVT, LVT to SLVT), which drives harder in the same footprint, where hold
# through its output keeps ROOM ps at the fast corner. This catches the pins
# that routing takes past the limit after the global route's slew repair.
# A pin that the report names but the database does not know is listed and
# left. Returns the number of cells swapped.
proc eco_faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next ${base}_ASAP7_75t_SL
  } else {
    return NULL
  }
  return [[ord::get_db] findMaster $next]
}

proc eco_slew_swaps {fraction room} {
  global reports
  set limit_ps 320.0
  set file $reports/6_eco_slew_check.txt
  set_max_transition [expr {$limit_ps * $fraction}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $limit_ps [current_design]
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  set chosen {}
  foreach name [dict keys $names] {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $driver] != 1} {
      puts "eco: slew at $name: no single driving cell pin found, left"
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [dict exists $chosen $inst]} continue
    set master [eco_faster_master $inst]
    if {$master eq "NULL"} continue
    set hold [get_property $driver slack_min]
    if {$hold ne "" && $hold < $room} continue
    puts "eco: slew at $name, [$inst getName] to [$master getName]"
    dict set chosen $inst $master
  }
  dict for {inst master} $chosen { $inst swapMaster $master }
  puts "eco: slew swaps: [dict size $names] pins over [format %.0f [expr {$limit_ps * $fraction}]] ps,\
    [dict size $chosen] cells to a faster flavor"
  return [dict size $chosen]
}

proc eco_apply_swaps {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "eco: no threshold swap plan $file"
  }
  set wired_before [eco_wired_nets]
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # read as text, not as a Tcl list: the top's instance names carry
    # backslashes before their brackets, which list parsing would drop
    if {![regexp {^(\S+)\s+(\S+)\s*$} $line -> name master_name]} { error "eco: unparsed line in $file: $line" }
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: $file names $name or $master_name, which the database does not hold"
    }
    if {[eco_base_name $master_name] ne [eco_footprint $inst]} {
      error "eco: $name is [[$inst getMaster] getName], which is no flavor of $master_name"
    }
    if {![$inst swapMaster $master]} {
      error "eco: swapMaster of $name to $master_name failed"
    }
    incr count
  }
  close $handle
  set wired_after [eco_wired_nets]
  if {$wired_after != $wired_before} {
    error "eco: the threshold swaps removed [expr {$wired_before - $wired_after}] wires"
  }
  puts "eco: $count threshold swaps applied by swapMaster; all $wired_after routed nets keep their wires"
  eco_report "after threshold swaps"
  return $count
}

# Edits on the routed database are made inside an incremental global route.
# eco_begin_edits takes the fill out and notes the cells, their connections
# and the nets that have no wire yet. eco_end_edits legalizes the new and
# resized cells around the cells that kept their master, removes the wires
# of the nets whose pins changed or moved, and ends the global route, which
# gives those nets their guides. It returns the number of cells that are
# new, moved or resized.
proc eco_needs_wire {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc eco_begin_edits {} {
  global eco_cells_before eco_nets_before eco_unwired_before
  remove_fillers
  lassign [eco_snapshot] eco_cells_before eco_nets_before
  set eco_unwired_before {}
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_needs_wire $net] && [$net getWire] eq "NULL"} {
      dict set eco_unwired_before [$net getName] 1
    }
  }
  global_route -start_incremental
}

proc eco_end_edits {} {
  global eco_cells_before eco_nets_before
  set block [ord::get_db_block]

  # cells that kept their master stay where they are
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $eco_cells_before $name] &&
        [lindex [dict get $eco_cells_before $name] 0] eq [eco_footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  eco_legalize
  foreach inst $kept { $inst setPlacementStatus PLACED }
  check_placement -verbose

  lassign [eco_snapshot] cells_after nets_after
  set moved {}
  dict for {name state} $cells_after {
    if {![dict exists $eco_cells_before $name] || [dict get $eco_cells_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  set changed 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [dict get $nets_after $name]
    set touched [expr {![dict exists $eco_nets_before $name] || [dict get $eco_nets_before $name] ne $pins}]
    foreach pin $pins {
      if {$touched} break
      set touched [dict exists $moved [string range $pin 0 [string last / $pin]-1]]
    }
    if {!$touched} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $moved] cells new, moved or resized, $changed nets changed, $destroyed wires removed"
  global_route -end_incremental
  return [dict size $moved]
}

# Nets with a load pin over FRACTION of the kit's 320 ps slew limit on the
# extracted wires, by name. repair_design estimates each net's wire from its
# pins' places, so it misses a net whose routed wire climbs above its
# estimate in a crowded band.
proc eco_slew_nets {fraction} {
  global reports
  set limit_ps 320.0
  set file $reports/6_eco_split_check.txt
  set_max_transition [expr {$limit_ps * $fraction}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $limit_ps [current_design]
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: slew check names $name, which is not a pin of the design"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  close $channel
  puts "eco: [dict size $nets] nets with a pin over [format %.0f [expr {$limit_ps * $fraction}]] ps on the extracted wires"
  return [dict keys $nets]
}

# Splits each named net: the half of its loads furthest from the driver
# goes to a new CELL placed at their centre, so that neither part drives the
# whole span. A net whose far loads have less than ROOM ps of setup at the
# slow corner, or whose driver is not one cell pin, is listed and left.
proc eco_split_nets {names cell room} {
  set buffer [lindex [get_lib_cells */$cell] 0]
  set split 0
  foreach name $names {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < 4} {
      puts "eco: split of $name left: [llength $drivers] driving pins, [llength $loads] loads"
      continue
    }
    lassign [eco_pin_xy [lindex $drivers 0]] dx dy
    set ranked {}
    foreach load $loads {
      lassign [eco_pin_xy $load] x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [get_full_name $load]]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set pins {}
    set sx 0.0
    set sy 0.0
    set short 0
    foreach entry $far {
      lassign $entry - x y pin_name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set slack [get_property [get_pins $pin_name] slack_max]
      if {$slack ne "" && $slack < $room} { set short 1 }
      lappend pins [get_pins $pin_name]
    }
    if {$short} {
      puts "eco: split of $name left: a far load has less than $room ps of setup"
      continue
    }
    set x [expr {$sx / [llength $far]}]
    set y [expr {$sy / [llength $far]}]
    set index [incr ::eco_split_count]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    puts [format "eco: %s split, %d of %d loads to eco_split_%d at (%.1f, %.1f) um" \
      $name [llength $far] [llength $loads] $index $x $y]
    incr split
  }
  return $split
}

# a pin's place in microns: its cell's centre
proc eco_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_repair {} {
  global eco_setup_margin eco_hold_margin
  set block [ord::get_db_block]
  eco_report before

  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # the pins over the slew limit on the extracted wires are read before the
  # edits start, while the parasitics are still the extracted ones
  set split_nets [eco_slew_nets 0.95]
  eco_begin_edits
  eco_split_nets $split_nets BUFx4f_ASAP7_75t_L 50
  # slew and capacitance first: a net that global routing detoured through a
  # crowded channel can leave its driver far over the slew limit
  repair_design -slew_margin 15 -max_utilization 90
  # Setup was repaired by threshold swaps before this (eco_apply_swaps);
  # what is left is repaired by sizing. Rebuffering and buffer removal want a
  # global route tree for each net they touch, and on the routed database
  # they stopped on nets whose guides do not reach all their pins (RSZ-0074)
  # or crashed.
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 90 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 90 -max_buffer_percent 10
  mend_hold fast $eco_hold_margin 100 -placement
  set moved [eco_end_edits]

  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName] &&
        [eco_base_name [dict get $masters_before $name]] eq [eco_footprint $inst]} {
      incr swapped
    }
  }
  # The resizer removes the wires of every net on a cell that it swapped to
  # another threshold, so every net without a wire is counted for routing,
  # not only those changed above.
  set unwired 0
  foreach net [$block getNets] {
    if {[eco_needs_wire $net] && [$net getWire] eq "NULL"} { incr unwired }
  }
  puts "eco: $swapped cells swapped to another threshold in place, $unwired nets without a wire to route"
  return [expr {$moved + $unwired}]
}

# the paths, points and vias of a net's wire, to find the nets that the
# router changed; the rule marks are left out, since the route writes the
# clock nets' wires without their non-default rule
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend shapes [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      lappend shapes [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend shapes [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [[$decoder getTechVia] getName]
    } elseif {$op != $odb::dbWireDecoder_RULE} {
      lappend shapes $op
    }
  }
  return $shapes
}

proc eco_wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    dict set signatures [$net getName] [eco_wire_shapes $wire]
  }
  return $signatures
}

# The router splits a wire where it crosses the boundary of a tile, which
# lies on a line of the global routing grid. A wire split inside one of its
# own pins leaves the tile beyond the line with a sliver of the pin, the
# wire that reaches it and none of the pin's access points, and the router
# then stops with DRT-1231 (no access point) on a net that the ECO did not
# touch. Such nets lose their wires before the route and are routed again
# to their access points.
proc eco_split_in_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  set lines_y {}
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend points [list [[$decoder getLayer] getName] $x $y]
      }
    }
    if {![llength $points]} continue
    foreach pin [$net getITerms] {
      if {[eco_point_splits_pin $pin $points $lines_x $lines_y]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# whether a wire point on a grid line lies inside the pin's shape on its
# layer, with the line cutting through the shape
proc eco_point_splits_pin {pin points lines_x lines_y} {
  set inst [$pin getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      set x0 [expr {$x0 + [$box xMin]}]
      set x1 [expr {$x1 + [$box xMin]}]
      set y0 [expr {$y0 + [$box yMin]}]
      set y1 [expr {$y1 + [$box yMin]}]
      foreach point $points {
        lassign $point name x y
        if {$name ne [$layer getName] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        if {([dict exists $lines_x $x] && $x > $x0 && $x < $x1) ||
            ([dict exists $lines_y $y] && $y > $y0 && $y < $y1)} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every net keeps its guides, also the nets that keep their wires. The
# router leaves a wire as it is unless a marker lies on it, and routes the
# nets without a wire along their guides. A net with a wire but no guides
# cannot be ripped up where a marker lies on it, so the marker stays through
# every pass, and a later pass that rips up every net in its tiles routes
# that net again off any guide.
#
# Should the router still stop with DRT-1231 on the pin of a net that kept
# its wire, that net loses its wire and the route is run again. The route
# fails if it ends with violations, or with a net left without a wire that
# had one or needs one.
proc eco_route {drc_report max_iterations} {
  global eco_unwired_before
  if {![info exists eco_unwired_before]} { set eco_unwired_before {} }
  set block [ord::get_db_block]
  set split [eco_split_in_pin_nets]
  foreach net $split { odb::dbWire_destroy [$net getWire] }
  puts "eco: [llength $split] nets have a wire split inside one of their pins and lose it\
    ([join [lrange [lmap net $split {$net getName}] 0 4] {, }])"
  set signatures [eco_wire_signatures]
  set to_route {}
  foreach net [$block getNets] {
    if {[eco_needs_wire $net] && [$net getWire] eq "NULL"} { lappend to_route [$net getName] }
  }
  puts "eco: [dict size $signatures] nets keep their wires, [llength $to_route] nets to route"

  # The clock tree's nets carry non-default rules that double the spacing
  # and keep the default widths. Their pin stubs are drawn tapered to the
  # default rule, but the router reads a routed wire back without the taper
  # and then finds clock pins too close to their rails and neighbours all
  # over the block. The rules are taken off for the route and put back after
  # it, which changes no shape.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [dict size $rules] nets routed without their non-default rule"
  set start [clock seconds]
  set stopped [catch {
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
      # the error names only its number, so the router's log is read back
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
        -droute_end_iter $max_iterations -verbose 1} message]
      set log [utl::teeStringEnd]
      if {!$failed} break
      if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
        error $message
      }
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 on $pin_name, which is not a connected pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] eq "NULL"} {
        error "eco: DRT-1231 on $pin_name, whose net [$net getName] is already being routed"
      }
      odb::dbWire_destroy [$net getWire]
      dict unset signatures [$net getName]
      puts "eco: route attempt $attempt stopped with DRT-1231 on $pin_name; net [$net getName] is routed again"
    }
    if {$failed} {
      error "eco: detailed routing stopped with DRT-1231 six times"
    }
  } message]
  dict for {net rule} $rules { $net setNonDefaultRule $rule }
  if {$stopped} {
    error $message
  }

  # violations and time of each pass, from the router's own lines
  set passes {}
  set last ""
  set timed 1
  foreach line [split $log \n] {
    if {[regexp {Start (\d+)\S* (.*) iteration} $line -> pass kind]} {
      lappend passes "$pass $kind"
      set last ""
      set timed 0
    } elseif {[regexp {Number of violations = (\d+)} $line -> last] && [llength $passes]} {
      lset passes end "[lindex $passes end] $last"
    } elseif {!$timed && $last ne "" && [regexp {DRT-0267.*elapsed time = (\d+):(\d+):(\d+)} $line -> hours minutes seconds]} {
      scan "$hours $minutes $seconds" %d%d%d hours minutes seconds
      lset passes end "[lindex $passes end] in [expr {$hours * 3600 + $minutes * 60 + $seconds}] s"
      set timed 1
    }
  }
  puts "eco: route took [expr {[clock seconds] - $start}] s; pass, kind, violations: [join $passes {; }]"
  set markers 0
  set drc [open $drc_report]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $drc
  if {$last eq "" || $last != $markers} {
    error "eco: the router's last pass reads '[lindex $passes end]', its report $markers violations"
  }

  set rerouted {}
  set clock_nets {}
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_wire_shapes $wire] eq $signature} continue
    lappend rerouted $name
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
  }
  puts "eco: the router changed the wires of [llength $rerouted] nets that kept theirs\
    ([llength $clock_nets] clock nets[expr {[llength $clock_nets] ? ": [join [lrange $clock_nets 0 4] {, }]" : ""}])"
  set open {}
  foreach net [$block getNets] {
    if {[eco_needs_wire $net] && [$net getWire] eq "NULL" && ![dict exists $eco_unwired_before [$net getName]]} {
      lappend open [$net getName]
    }
  }
  if {$markers || [llength $open]} {
    error "eco: the route ends with $markers violations ($drc_report) and [llength $open] nets without a wire\
      ([join [lrange $open 0 4] {, }])"
  }
  puts "eco: route clean, [llength $to_route] nets routed, no violation"
}
