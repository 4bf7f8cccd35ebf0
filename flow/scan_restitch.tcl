# Scan chains again after the clock tree, in clock-leaf order. The chains of
# placement run through flops of many leaves, and every link between two
# leaves is a shift path that needs hold buffers for the skew between them.
# Each chain keeps its band (the i-th eighth of the flops from the south),
# and inside it takes the flops leaf by leaf, the leaves from west to east,
# so that most links join two flops of one leaf.
proc scan_output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc scan_remove_dangling {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        if {$loads > 0} continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      if {$input ne "NULL" && [llength [$input getITerms]] + [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_scan_by_leaf {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # chain heads and tails as placement left them
  set heads {}
  set tail_drivers {}
  for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    # through the input buffer, if the port has one
    foreach pin [$net getITerms] {
      if {[string match BUF* [[[$pin getInst] getMaster] getName]] && [$pin isInputSignal]} {
        set net [[[$pin getInst] findITerm Y] getNet]
        break
      }
    }
    lappend heads $net
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend tail_drivers [list buffer [[$driver getInst] findITerm A]]
    } else {
      lappend tail_drivers [list port $port]
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet] [$inst getName]]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 4 $flops]]]

  set column [expr {2 * $dbu}]
  set count [llength $flops]
  set links 0
  set leaf_changes 0
  for {set index 0} {$index < $chains} {incr index} {
    set band [lrange $flops [expr {$count * $index / $chains}] [expr {$count * ($index + 1) / $chains - 1}]]

    # leaves of the band by their mean x, flops inside a leaf up one
    # column and down the next
    set leaf_x {}
    set leaf_n {}
    foreach flop $band {
      lassign $flop inst x y leaf
      dict incr leaf_x $leaf $x
      dict incr leaf_n $leaf
    }
    set order {}
    foreach flop $band {
      lassign $flop inst x y leaf
      set slot [expr {$x / $column}]
      lappend order [list $inst [expr {[dict get $leaf_x $leaf] / [dict get $leaf_n $leaf]}] \
        $slot [expr {$slot % 2 == 0 ? $y : -$y}] [$inst getName] [$leaf getName]]
    }
    set order [lsort -index 4 $order]
    set order [lsort -integer -index 3 $order]
    set order [lsort -integer -index 2 $order]
    set order [lsort -index 5 $order]
    set order [lsort -integer -index 1 $order]

    set net [lindex $heads $index]
    set previous_leaf ""
    foreach entry $order {
      lassign $entry inst
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [scan_output_net $inst]
      set leaf [lindex $entry 5]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
      set previous_leaf $leaf
      incr links
    }
    lassign [lindex $tail_drivers $index] kind object
    if {$kind eq "buffer"} {
      $object disconnect
      $object connect $net
    } else {
      $object disconnect
      $object connect $net
    }
  }
  set removed [scan_remove_dangling $block]
  puts "scan_restitch: $links flops in $chains chains, $leaf_changes links between two leaves,\
    $removed buffers left without a load removed"
}
