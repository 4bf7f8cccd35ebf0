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
