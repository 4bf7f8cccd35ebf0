# flow/view_lib.tcl's edits on a small view (tests/cases/view_lib_model.lib),
# and its failures on groups that it cannot read.
source flow/view_lib.tcl
set failures 0
proc expect {what condition} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "test-view-lib: $what: as it must"
  } else {
    puts "test-view-lib: $what: NOT as it must"
    incr failures
  }
}
proc fails {what script pattern} {
  global failures
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "test-view-lib: $what: fails ($message), as it must"
      return
    }
    puts "test-view-lib: $what: fails for another reason ($message)"
  } else {
    puts "test-view-lib: $what: passed a bad input"
  }
  incr failures
}
set channel [open tests/cases/view_lib_model.lib]
set text [read $channel]
close $channel

# an output's table moved so that it reads 166 ps at 4 fF: 172 + 4 * 1.12 / 2.88 = 173.555... before
set group [view_lib_pin $text {data_out[0]}]
set body [string range $text {*}$group]
set body [view_lib_shift_table $body cell_rise 4 166.0 shift]
expect "cell_rise moved by [format %.3f $shift] ps" {abs($shift + 7.5556) < 0.001}
expect "cell_rise values moved" {[string first {values("162.44444,164.44444,168.44444")} $body] >= 0}
expect "cell_fall kept" {[string first {values("171.00000,173.00000,177.00000")} $body] >= 0}

# the model writer names a template for each set of load points, so a table
# on template_2 is moved alike
set body2 [string map {template_1 template_2} [string range $text {*}$group]]
set body2 [view_lib_shift_table $body2 cell_rise 4 166.0 shift2]
expect "cell_rise on template_2 moved by [format %.3f $shift2] ps" {abs($shift2 + 7.5556) < 0.001}

# an input's constraints set
set group [view_lib_pin $text data_in]
set body [string range $text {*}$group]
expect "hold constraint read" {[view_lib_constraint $body hold_rising] eq {29.00000 32.00000}}
set body [view_lib_set_constraint $body setup_rising {30.5 31.25} move]
expect "setup constraint set, moved by $move" {[view_lib_constraint $body setup_rising] eq {30.50000 31.25000}}
expect "hold constraint kept" {[view_lib_constraint $body hold_rising] eq {29.00000 32.00000}}

# an input's slew limit set, once however often
set body [view_lib_set_max_transition $body 320]
expect "max_transition set" {[regexp {direction : input;\s*max_transition : 320.00000;} $body]}
set body [view_lib_set_max_transition $body 300]
expect "max_transition set again, once" {[regexp -all {max_transition} $body] == 1 && [string first "max_transition : 300.00000;" $body] >= 0}

# bad inputs
expect "a missing pin gives no group" {[view_lib_pin $text missing] eq {}}
set broken [string range $text {*}[view_lib_pin $text broken]]
fails "a table without its template" {view_lib_shift_table $broken cell_rise 4 1.0 shift} "*no cell_rise table*"
fails "a slew limit on a pin that is no input" {view_lib_set_max_transition [string range $text {*}[view_lib_pin $text {data_out[0]}]] 320} "*no input direction*"
fails "a missing constraint" {view_lib_set_constraint $broken hold_rising {1 2} move} "*no hold_rising*"
set channel [open tests/cases/view_lib_unclosed.lib]
set unclosed [read $channel]
close $channel
fails "a pin that never closes" {view_lib_pin $unclosed data_in} "*no closing brace*"
fails "a pin that stands twice" {view_lib_pin "$text$text" data_in} "*stands twice*"

if {$failures} {
  puts "test-view-lib: FAIL, $failures"
  exit 1
}
puts "test-view-lib: PASS"
exit 0
