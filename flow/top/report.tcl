proc report_top_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports

  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_hold.txt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set lines {}
  foreach corner {slow fast} {
    lappend lines \
      [format "setup worst %-5s %8.1f ps" $corner [sta::worst_slack -scene $corner -max]] \
      [format "setup tns   %-5s %8.1f ps" $corner [sta::total_negative_slack -scene $corner -max]] \
      [format "hold worst  %-5s %8.1f ps" $corner [sta::worst_slack -scene $corner -min]] \
      [format "hold tns    %-5s %8.1f ps" $corner [sta::total_negative_slack -scene $corner -min]]
  }

  # clock arrival at the top's own registers, and at each partition's
  # clock pin with the latency that its view adds
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk apb_clk} {
    if {![dict exists $arrivals $clock]} continue
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} [dict get $arrivals $clock] {
        if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%-7s %-5s mean %6.1f min %6.1f max %6.1f skew %5.1f ps, %d registers" $clock $corner \
        [expr {1e12 * $mean}] [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$times]}] \
        [expr {1e12 * ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}] [llength $times]]
    }
  }
  foreach pin [get_pins u_partition*/clk] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at clk]} continue
    set parts {}
    dict for {corner time} [dict get $at clk] { lappend parts [format "%s %6.1f" $corner [expr {1e12 * $time}]] }
    lappend lines [format "partition pin %-16s arrival %s ps" [get_full_name $pin] [join $parts ", "]]
  }

  # the register tree by region, and each partition's registers from its
  # pin's arrival and the shortest and longest clock path of its view
  if {[dict exists $arrivals clk]} {
    set times {}
    dict for {pin corners} [dict get $arrivals clk] {
      set region [clock_region [[sta::sta_to_db_pin $pin] getNet]]
      dict for {corner time} $corners { dict lappend times $corner $region $time }
    }
    foreach corner {slow fast} {
      if {![dict exists $times $corner]} continue
      set by_region {}
      foreach {region time} [dict get $times $corner] { dict lappend by_region $region $time }
      foreach region [lsort [dict keys $by_region]] {
        set values [dict get $by_region $region]
        lappend lines [format "region %-12s %-5s mean %6.1f min %6.1f max %6.1f skew %5.1f ps, %d registers" \
          $region $corner [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}] \
          [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * [tcl::mathfunc::max {*}$values]}] \
          [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}] [llength $values]]
      }
      set all [lmap {region time} [dict get $times $corner] {expr {1e12 * $time}}]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      set offsets {}
      foreach pin [get_pins u_partition*/clk] {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $at clk $corner]} continue
        set time [expr {1e12 * [dict get $at clk $corner]}]
        lassign [view_clock_paths [partition_lib $corner]] shortest longest
        set middle [expr {$time + ($shortest + $longest) / 2}]
        lappend lines [format "partition %-13s %-5s pin %6.1f, registers %6.1f to %6.1f, middle %6.1f ps" \
          [get_full_name [$pin instance]] $corner $time [expr {$time + $shortest}] [expr {$time + $longest}] $middle]
        set earliest [expr {min($earliest, $time + $shortest)}]
        set latest [expr {max($latest, $time + $longest)}]
        lappend offsets [format %+.1f [expr {$middle - $mean}]]
      }
      lappend lines [format "flat %-5s skew %5.1f ps (%.1f to %.1f), partitions off the top's mean by %s ps" \
        $corner [expr {$latest - $earliest}] $earliest $latest [join $offsets " "]]
    }
  }

  set cells 0
  set cell_area 0.0
  set flavors {R 0 L 0 SL 0}
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr flavors $flavor }
  }
  lappend lines \
    [format "cells       %8d" $cells] \
    [format "cell area   %8.1f um2" $cell_area] \
    [format "utilization %8.1f %%" [expr {100 * [rsz::utilization]}]] \
    [format "slvt share  %8.1f %%" [expr {100.0 * [dict get $flavors SL] / $cells}]]

  set summary [open $reports/${stage}_summary.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
}

# Sections of the strip for the clock regions: the span of each partition
# and each gap between partitions wider than 20 um, such as the center.
# Narrower channels are split between their neighbours, and narrow ends go
# to the partition beside them.
proc clock_sections {partitions die} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wide [expr {20 * $dbu}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set sections {}
  set edge [$die xMin]
  foreach inst $partitions {
    set box [$inst getBBox]
    set low [$box xMin]
    if {$low - $edge > $wide} {
      set name [expr {$edge == [$die xMin] ? "west" : ($edge <= $middle && $middle <= $low ? "center" : "gap$edge")}]
      lappend sections [list $name $edge $low]
    } elseif {[llength $sections]} {
      set low [expr {($edge + $low) / 2}]
      lset sections end 2 $low
    } else {
      set low $edge
    }
    lappend sections [list [regsub {^u_} [$inst getName] ""] $low [$box xMax]]
    set edge [$box xMax]
  }
  if {[$die xMax] - $edge > $wide} {
    lappend sections [list east $edge [$die xMax]]
  } else {
    lset sections end 2 [$die xMax]
  }
  return $sections
}

proc section_at {sections x} {
  foreach section $sections {
    lassign $section name low high
    if {$x <= $high} { return $name }
  }
  return [lindex $sections end 0]
}

# region of a clock net: the tap of the trunk that it hangs from
proc clock_region {net} {
  global clock_region_of
  set name [$net getName]
  if {[info exists clock_region_of($name)]} { return $clock_region_of($name) }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq ""} {
    set region [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
  } elseif {![regexp {^clkbuf_(?:region|gates)_(.+)$} [[$driver getInst] getName] -> region]} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set region none
    } else {
      set region [clock_region [$input getNet]]
    }
  }
  set clock_region_of($name) $region
  return $region
}

# shortest and longest clock path inside a block, from its view, in ps
proc view_clock_paths {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock [string range $text $start $end]
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {$start < 0 || ![regexp $pattern $clock -> value]} {
      error "no ${kind}_clock_tree_path on clk in $lib"
    }
    lappend found $value
  }
  return $found
}
