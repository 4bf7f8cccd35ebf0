# repair_timing -hold stops with RSZ-0064 on a few endpoints whose driver
# also feeds setup-critical logic, such as the address array's scan path
# from QN into the next entry's SI. Those endpoints get a buffer of their
# own on the load pin, one per round, where the endpoint's setup slack
# allows it. Returns the number of buffers inserted.
#
# With ::mend_hold_branches set, an endpoint whose setup keeps less than the
# room gets its buffer instead on the first data pin back along its hold
# path through which setup keeps the room: a register fed through a gate
# whose other input is setup-critical is delayed on its own branch only.
set ::mend_hold_branches 0
proc mend_hold {corner margin_ps setup_room_ps estimate} {
  set inserted 0
  for {set round 1} {$round <= 4} {incr round} {
    set endpoints {}
    set branches {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set name [get_full_name $pin]
      lappend endpoints $name
      if {$::mend_hold_branches} {
        # data input pins along the path, from the endpoint back, before its
        # launching register's output
        set inputs {}
        foreach point [lreverse [get_property $path points]] {
          set point_pin [get_property $point pin]
          if {[get_property $point_pin is_port]} break
          if {[get_property $point_pin direction] ne "input"} {
            set master [[sta::sta_to_db_inst [$point_pin instance]] getMaster]
            if {[$master findMTerm CLK] ne "NULL"} break
            continue
          }
          if {[get_full_name $point_pin] ne $name} { lappend inputs [get_full_name $point_pin] }
        }
        dict set branches $name $inputs
      }
    }
    # path ends of one search are gone after the next, so setup is read after
    set pins {}
    foreach name $endpoints {
      set setup [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
      if {$setup ne "" && [get_property $setup slack] < $setup_room_ps} {
        if {![dict exists $branches $name]} continue
        foreach input [dict get $branches $name] {
          set through [get_property [get_pins $input] slack_max]
          if {$through ne "" && $through >= $setup_room_ps} {
            if {$input ni $pins} { lappend pins $input }
            break
          }
        }
        continue
      }
      lappend pins $name
    }
    if {![llength $pins]} break
    # Against global routes the new nets are routed incrementally.
    # insert_buffer stops with a floating-point exception while parasitics
    # come from global routes, so the edits are made under placement ones.
    set routed [expr {$estimate eq "-global_routing"}]
    if {$routed} {
      global_route -start_incremental
      estimate_parasitics -placement
    }
    set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    foreach name $pins {
      set index [incr ::mend_hold_count]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name hold_mend_$index -net_name hold_mend_net_$index
      incr inserted
    }
    if {$routed} {
      mend_hold_legalize
      global_route -end_incremental
    }
    estimate_parasitics $estimate
    puts "mend_hold: round $round, [llength $pins] endpoints under $margin_ps ps at $corner buffered"
  }
  return $inserted
}
set ::mend_hold_count 0

# legalization of the new buffers; a level whose rows need more (the top's
# west end and its cells beside the partitions) defines its own
if {[info procs mend_hold_legalize] eq ""} {
  proc mend_hold_legalize {} { detailed_placement }
}
