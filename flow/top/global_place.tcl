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
# spreads them towards the center logic that their outputs feed, and each
# D pin is driven by a partition output, whose driver the partition sizes
# for 4 fF, so a long wire there breaks the 320 ps slew limit. Beside the
# pin, that net is short; the register's own output, a cell of the top,
# is buffered by the placement's repair like any long net. Each register,
# and each other cell of the two channel modules that has a point-to-point
# net to a partition pin, is moved under that pin, two rows below the
# partition's south edge; the legalizer spreads them over the rows of the
# south channel.

# The partition pin that a point-to-point net from TERM reaches, or {}
proc channel_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set others [$net getITerms]
  if {[llength $others] != 2 || [llength [$net getBTerms]]} { return {} }
  foreach other $others {
    if {[[[$other getInst] getMaster] isBlock]} { return $other }
  }
  return {}
}

# The registers that drive a partition input do so through an inverter
# (SDFHx1 has only QN). Left beside the center logic, the inverter drives a
# long wire to its pin with too much slew, so such a register goes under
# the pin with its inverter.
proc channel_inverter_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return {} }
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    set cell [$other getInst]
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} { return {} }
    foreach out [$cell getITerms] {
      if {[$out isOutputSignal]} {
        set pin [channel_pin $out]
        if {$pin ne {}} { return [list $cell $pin] }
      }
    }
  }
  return {}
}

proc place_channel_registers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set moved 0
  set inverters 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_channel\\?\[[03]\\?\]\.g_registered\.u_(north|south)\.} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {D Q QN}} continue
      set inverter {}
      set pin [channel_pin $iterm]
      if {$pin eq {} && [[$iterm getMTerm] getName] in {Q QN}} {
        lassign [channel_inverter_pin $iterm] inverter pin
      }
      if {$pin eq {}} continue
      set partition [[$pin getInst] getBBox]
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      set y [expr {[$partition yMin] - 2 * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      if {$inverter ne {}} {
        $inverter setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $inverter setPlacementStatus PLACED
        incr inverters
      }
      break
    }
  }
  puts "place_channel_registers: $moved cells of the end partitions' channel registers moved under their partition pins,\
    $inverters of them with the inverter that drives the pin"
  if {$moved == 0} {
    error "place_channel_registers: no channel register found"
  }
  if {$inverters == 0} {
    error "place_channel_registers: no register that drives a partition pin through an inverter"
  }
}
place_channel_registers

write_db $build/4_1_global.odb
