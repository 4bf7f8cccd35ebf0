# Timing ECO on a routed database, shared by both levels. The level's own
# script loads the database, the libraries of both corners and the
# constraints with the extracted parasitics, sets eco_setup_margin, eco_hold_margin and eco_legalize (a
# procedure that legalizes the placement), and then calls eco_repair, which
# returns the number of cells that are new, moved or resized.
# Only the nets whose pins changed or whose cells moved lose their wires;
# every other wire stays as the router left it.

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

proc eco_repair {} {
  global eco_setup_margin eco_hold_margin
  set block [ord::get_db_block]
  eco_report before

  lassign [eco_snapshot] cells_before nets_before
  global_route -start_incremental
  # slew and capacitance first: a net that global routing detoured through a
  # crowded channel can leave its driver far over the slew limit
  repair_design -max_utilization 90
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 90
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 90 -max_buffer_percent 10

  # Cells that kept their master stay where they are; new and resized cells
  # are legalized around them.
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  # A cell placed against an old one can take the old cell's pin access: the
  # first partition ECO stopped 17 minutes into routing with DRT-1231 on the
  # scan enable pin of an untouched flop beside new hold buffers. The nets of
  # every cell in the same row within a micron of a new or moved cell are
  # routed again too.
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set reach $dbu
  set neighbours {}
  dict for {name state} $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry low high other
      if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach && ![dict exists $moved $other]} {
        dict set neighbours $other 1
      }
    }
  }
  set touched_cells [dict merge $moved $neighbours]
  set destroyed 0
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
      foreach pin [dict get $nets_after $name] {
        if {[dict exists $touched_cells [file dirname $pin]]} { set touched 1; break }
      }
    }
    if {!$touched} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $moved] cells new, moved or resized, [dict size $neighbours] beside them,\
    $changed nets changed, $destroyed wires removed"
  global_route -end_incremental
  return [dict size $moved]
}
