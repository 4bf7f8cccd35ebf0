source flow/top/load.tcl
read_db $build/3_pdn.odb
read_top_libs slow
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_flow_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Timing-driven global placement stopped in its virtual buffering with
# RSZ-2008 (wire step options empty) on this design, so placement is
# wirelength-driven and the repairs follow. The scan chains are stitched
# after it, by location.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# The channel registers of the end partitions (g_channel[0] and [3]) go
# beside the partition pins that they serve. Wirelength-driven placement
# spread partition 3's north registers from x 235 to 462 um, towards the
# center logic that their outputs feed, and in the release run of commit
# 2ffcf30 sign-off read up to 380 ps of slew (limit 320 ps) on their D pins:
# each is driven by a partition output, whose driver the partition sizes for
# 4 fF, across up to 155 um of wire (45 fF routed on data_in[143]). Beside
# the pin, that net is short; the register's own output, a cell of the top,
# is buffered by the placement's repair like any long net. Each register,
# and each other cell of the two channel modules that has a point-to-point
# net to a partition pin, is moved under that pin, two rows below the
# partition's south edge; the legalizer spreads them over the rows of the
# south channel.
proc place_channel_registers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_channel\\?\[[03]\\?\]\.g_registered\.u_(north|south)\.} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q QN}} continue
      set others [$net getITerms]
      if {[llength $others] != 2 || [llength [$net getBTerms]]} continue
      set pin ""
      foreach other $others {
        if {[[[$other getInst] getMaster] isBlock]} { set pin $other }
      }
      if {$pin eq ""} continue
      set partition [[$pin getInst] getBBox]
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      set y [expr {[$partition yMin] - 2 * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      break
    }
  }
  puts "place_channel_registers: $moved cells of the end partitions' channel registers moved under their partition pins"
  if {$moved == 0} {
    error "place_channel_registers: no channel register found"
  }
}
place_channel_registers

write_db $build/4_1_global.odb
