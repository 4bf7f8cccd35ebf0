proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_hold.txt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $reports/${stage}_hold.txt
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt

  set lines {}
  foreach corner {slow fast} {
    lappend lines \
      [format "setup worst %-5s %8.1f ps" $corner [sta::worst_slack -scene $corner -max]] \
      [format "setup tns   %-5s %8.1f ps" $corner [sta::total_negative_slack -scene $corner -max]] \
      [format "hold worst  %-5s %8.1f ps" $corner [sta::worst_slack -scene $corner -min]] \
      [format "hold tns    %-5s %8.1f ps" $corner [sta::total_negative_slack -scene $corner -min]]
  }

  # clock arrival at the registers against their mean, per corner
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $arrivals clk]} {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} [dict get $arrivals clk] {
        if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "clock %-5s mean %6.1f min %6.1f max %6.1f ps, %d registers" $corner \
        [expr {1e12 * $mean}] [expr {1e12 * $low}] [expr {1e12 * $high}] [llength $times]]
    }
  }

  set cells 0
  set cell_area 0.0
  set buffers 0
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines \
    [format "cells           %8d, %d buffers" $cells $buffers] \
    [format "cell area       %8.1f um2" $cell_area] \
    [format "utilization     %8.1f %%" [expr {100 * [rsz::utilization]}]]

  set summary [open $reports/${stage}_summary.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
}
