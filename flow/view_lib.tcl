# Text edits of a Liberty view written by write_timing_model. Each fails on
# a group that it cannot find or read, so a changed writer cannot leave a
# pin silently as it was.

# start and end offsets of pin("NAME")'s group, or {} if it has none
proc view_lib_pin {text name} {
  set key "pin(\"$name\")"
  set start [string first $key $text]
  if {$start < 0} { return {} }
  if {[string first $key $text [expr {$start + 1}]] >= 0} { error "view_lib: pin $name stands twice" }
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    set c [string index $text $i]
    if {$c eq "\{"} {
      incr depth
    } elseif {$c eq "\}"} {
      incr depth -1
      if {$depth == 0} { return [list $start $i] }
    }
  }
  error "view_lib: pin $name has no closing brace"
}

# the rise and fall values of a pin's scalar constraint of one timing_type
proc view_lib_constraint {body kind} {
  set at [string first "timing_type : $kind;" $body]
  if {$at < 0} { return {} }
  set found {}
  foreach edge {rise fall} {
    if {![regexp -start $at "${edge}_constraint\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)" \
            $body -> value]} {
      error "view_lib: no scalar ${edge}_constraint after $kind"
    }
    lappend found $value
  }
  return $found
}

# The table moved so that it gives ARRIVAL at LOAD, interpolated linearly
# between its load points; SHIFT_VAR receives the move in ps.
proc view_lib_shift_table {body table load arrival shift_var} {
  upvar 1 $shift_var shift
  set pattern "$table\\(template_\[0-9\]+\\)\\s*.\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp -indices $pattern $body whole index_range values_range]} {
    error "view_lib: no $table table on a load template"
  }
  set index [lmap v [split [string range $body {*}$index_range] ,] {string trim $v}]
  set values [lmap v [split [string range $body {*}$values_range] ,] {string trim $v}]
  if {[llength $index] != [llength $values] || [llength $index] < 2} { error "view_lib: $table table unread" }
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} { incr i }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  set at_load [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  set shift [expr {$arrival - $at_load}]
  set moved [join [lmap v $values {format %.5f [expr {$v + $shift}]}] ","]
  return [string replace $body {*}$values_range $moved]
}

# a pin's scalar constraint of one timing_type set to the rise and fall
# VALUES; MOVE_VAR receives the two moves in ps
proc view_lib_set_constraint {body kind values move_var} {
  upvar 1 $move_var move
  set move {}
  set at [string first "timing_type : $kind;" $body]
  if {$at < 0} { error "view_lib: no $kind constraint" }
  foreach edge {rise fall} value $values {
    if {![regexp -indices -start $at "${edge}_constraint\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)" \
            $body whole range]} {
      error "view_lib: no scalar ${edge}_constraint after $kind"
    }
    lappend move [expr {$value - [string range $body {*}$range]}]
    set body [string replace $body {*}$range [format %.5f $value]]
  }
  return $body
}

# an input pin's max_transition set to LIMIT (ps), after its direction; the
# writer gives the view's pins none, so without it the level above judges no
# slew at them
proc view_lib_set_max_transition {body limit} {
  if {![regexp -indices {direction : input;[^\n]*\n} $body at]} { error "view_lib: no input direction" }
  if {[regexp -indices {max_transition : [-0-9.eE+]+;[^\n]*\n} $body old]} {
    set body [string replace $body {*}$old ""]
    regexp -indices {direction : input;[^\n]*\n} $body at
  }
  set line "      max_transition : [format %.5f $limit];\n"
  set end [lindex $at 1]
  return "[string range $body 0 $end]$line[string range $body [expr {$end + 1}] end]"
}
