# Removes the wires of every net on a cell within REACH_UM, in its own row
# or the rows above and below, of a cell that eco_repair added, moved or
# resized; they are routed again along their guides. This gives the router
# room around the new cells at the cost of more routing. CELLS_BEFORE is
# eco_snapshot's cell list from before the repair.
proc eco_clear_around {cells_before reach_um} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set moved {}
  set near_rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [eco_footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    dict set moved $name 1
    set box [$inst getBBox]
    dict lappend near_rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set cells 0
  set destroyed 0
  foreach inst [$block getInsts] {
    if {[dict exists $moved [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set near 0
    foreach other [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $near_rows $other]} continue
      foreach span [dict get $near_rows $other] {
        lassign $span low high
        if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} continue
    incr cells
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "eco: [dict size $moved] cells changed, $cells cells within $reach_um um and a row, $destroyed more wires removed"
}
