set corner $::env(FLAT_CLOCK_CORNER)
set limits_file $::env(FLAT_CLOCK_LIMITS)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc fail {message} {
  global corner
  puts "flat_clock: FAIL, $corner: $message"
  exit 1
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# limits: lines of corner, what the flat skew may add to the partitions'
# own, and the offset of a partition's mean from the top's, both in ps
if {![file exists $limits_file]} {
  fail "no limits file $limits_file"
}
set limits {}
foreach line [split [read_text $limits_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3 || [lindex $line 0] ni {slow fast typical}
      || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]
      || [lindex $line 1] <= 0 || [lindex $line 2] <= 0} {
    fail "unparsed line in $limits_file: $line"
  }
  dict set limits [lindex $line 0] [lrange $line 1 2]
}
if {![dict exists $limits $corner]} {
  fail "$limits_file has no limit for the $corner corner"
}
lassign [dict get $limits $corner] allowance offset_limit

# Two sources: the top's database with the partitions' timing views, or
# both levels' netlists with their SPEF.
set views_mode [info exists ::env(FLAT_CLOCK_DB)]
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach file [list SEQ_${vt}_${process}_nldm_220123.lib INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz AO_${vt}_${process}_nldm_211120.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz] {
    lappend libraries $lib_dir/asap7sc7p5t_$file
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
if {$views_mode} {
  set view $::env(FLAT_CLOCK_VIEWS)/checker_partition_$corner.lib
  set inputs [list $::env(FLAT_CLOCK_DB) $view]
} else {
  lappend libraries $lib_dir/fakeregfile_64x64.lib
  set inputs [list $::env(FLAT_CLOCK_TOP_NETLIST) $::env(FLAT_CLOCK_TOP_SPEF) \
    $::env(FLAT_CLOCK_PARTITION_NETLIST) $::env(FLAT_CLOCK_PARTITION_SPEF)]
}
set missing {}
foreach file [concat $libraries $inputs] {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }], so the clock cannot be measured"
}

# shortest and longest clock path inside the partition, from its view
proc view_clock_paths {lib} {
  set text [read_text $lib]
  set start [string first {pin("clk")} $text]
  if {$start < 0} { fail "$lib has no clk pin" }
  set clock [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $clock -> value]} {
      fail "$lib states no ${kind}_clock_tree_path on clk, so the partition's latency is unknown"
    }
    lappend found [expr {$value * 1e-12}]
  }
  return $found
}

suppress_msg 1212 1140
define_corners $corner
foreach file $libraries {
  read_liberty $file
}
if {$views_mode} {
  read_liberty $view
  read_db $::env(FLAT_CLOCK_DB)
  lassign [view_clock_paths $view] shortest longest
} else {
  read_verilog $::env(FLAT_CLOCK_PARTITION_NETLIST)
  read_verilog $::env(FLAT_CLOCK_TOP_NETLIST)
  link_design fingerprint_checker
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "the top has no $instance"
  }
}

# Parasitics: the flow's estimate from placement, or SPEF. The estimate
# from guides read back into a new session leaves the clock nets nearly
# bare, so a global route is judged by that stage's report or by its
# extracted SPEF.
if {$views_mode} {
  set source $::env(FLAT_CLOCK_PARASITICS)
  if {$source eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set parasitics [list estimate_parasitics -placement]
  } elseif {[file exists $source]} {
    set parasitics [list read_spef $source]
  } else {
    fail "parasitics $source are neither an estimate nor a SPEF file"
  }
} else {
  set parasitics [list apply {{} {
    read_spef $::env(FLAT_CLOCK_TOP_SPEF)
    foreach instance $::partitions {
      read_spef -path $instance $::env(FLAT_CLOCK_PARTITION_SPEF)
    }
  }}]
}
{*}$parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_CLOCK_SDC)
set_propagated_clock [all_clocks]
{*}$parasitics
if {[info exists ::env(FLAT_CLOCK_CASE)]} {
  puts "flat_clock: case $::env(FLAT_CLOCK_CASE)"
  source $::env(FLAT_CLOCK_CASE)
}

# Drivers of the clock network: from each register's clock pin back to
# the clock port, through buffers, inverters and clock gates.
proc clock_drivers {} {
  set found {}
  set pending [sta::all_registers -clock_pins]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set driver [$pins next]
      if {![$driver is_driver] || [$driver is_hierarchical]} continue
      set name [get_full_name $driver]
      if {[dict exists $found $name]} continue
      dict set found $name 1
      if {[$driver is_top_level_port]} continue
      set inputs {}
      set clocks {}
      set ports [[$driver instance] pin_iterator]
      while {[$ports has_next]} {
        set input [$ports next]
        if {[get_property $input direction] ne "input"} continue
        lappend inputs $input
        set port [$input liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend clocks $input }
      }
      $ports finish
      if {[llength $clocks]} {
        lappend pending {*}$clocks
      } elseif {[llength $inputs] == 1} {
        lappend pending {*}$inputs
      }
    }
    $pins finish
  }
  return [dict keys $found]
}

# Every net from the clock pin to a register must carry parasitics: an
# unextracted tree would read early and pass.
if {!$views_mode || $source ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
  }
  set bare {}
  foreach driver [clock_drivers] {
    if {[dict exists $unannotated $driver]} { dict set bare $driver 1 }
  }
  if {[dict size $bare]} {
    fail "[dict size $bare] clock drivers without parasitics: [join [lrange [dict keys $bare] 0 4] {, }]"
  }
}

# arrival of each register's active clock edge, midway between early and
# late, by level; the queue memories are macros and left out
set levels {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[string match fakeregfile_* [[[$pin instance] liberty_cell] name]]} continue
  set name [get_full_name $pin]
  set level top
  if {[regexp {^(u_partition\d+)/} $name -> instance]} { set level $instance }
  dict lappend levels $level [dict get $corners $corner]
}
if {![dict exists $levels top]} {
  fail "no register of the top is clocked by clk"
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

set top [dict get $levels top]
set top_mean [mean $top]
set earliest [tcl::mathfunc::min {*}$top]
set latest [tcl::mathfunc::max {*}$top]
set all_sum [tcl::mathop::+ {*}$top]
set all_count [llength $top]
puts [format "flat_clock: %s top: %d registers, mean %s, %s to %s ps" $corner [llength $top] \
  [ps $top_mean] [ps $earliest] [ps $latest]]
set failures {}
set own 0.0
foreach instance $partitions {
  if {$views_mode} {
    set at [::clock_arrival::at_vertex [lindex [[get_pins $instance/clk] vertices] 0] rise]
    if {![dict exists $at clk $corner]} { fail "no clock reaches $instance/clk" }
    set pin [dict get $at clk $corner]
    if {[dict exists $levels $instance]} { fail "$instance is not a block of its timing view" }
    set low [expr {$pin + $shortest}]
    set high [expr {$pin + $longest}]
    set middle [expr {($low + $high) / 2}]
    puts [format "flat_clock: %s %s: pin %s, registers %s to %s from its view, middle %s ps" $corner $instance \
      [ps $pin] [ps $low] [ps $high] [ps $middle]]
  } else {
    if {![dict exists $levels $instance]} { fail "no register of $instance is clocked by clk" }
    set times [dict get $levels $instance]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set middle [mean $times]
    set all_sum [expr {$all_sum + [tcl::mathop::+ {*}$times]}]
    incr all_count [llength $times]
    set pin ""
    set pins [[[get_pins $instance/clk] net] connected_pin_iterator]
    while {[$pins has_next]} {
      set driver [$pins next]
      if {[$driver is_driver] && [$driver is_leaf]} {
        set at [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
        if {[dict exists $at clk $corner]} { set pin [dict get $at clk $corner] }
      }
    }
    $pins finish
    if {$pin eq ""} { fail "no clock reaches the driver of $instance/clk" }
    puts [format "flat_clock: %s %s: driver %s, %d registers, mean %s (%s after the driver), %s to %s ps" \
      $corner $instance [ps $pin] [llength $times] [ps $middle] [ps [expr {$middle - $pin}]] [ps $low] [ps $high]]
  }
  set own [expr {max($own, ($high - $low) * 1e12)}]
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
  set offset [expr {$middle - $top_mean}]
  if {abs($offset) * 1e12 > $offset_limit} {
    lappend failures [format "%s's registers are %s ps off the top's mean (at most %s)" $instance [ps $offset] \
      $offset_limit]
  }
}

# clock pin slew, which signoff judges at the typical corner
set slew 0.0
set slew_pin ""
foreach pin [sta::all_registers -clock_pins] {
  if {[string match fakeregfile_* [[[$pin instance] liberty_cell] name]]} continue
  set value [get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}
puts [format "flat_clock: %s worst register clock pin slew %.1f ps at %s" $corner $slew $slew_pin]

set skew [expr {($latest - $earliest) * 1e12}]
if {$views_mode} {
  puts [format "flat_clock: %s flat skew %.1f ps (%s to %s), insertion delay %s ps at the top's registers" \
    $corner $skew [ps $earliest] [ps $latest] [ps $top_mean]]
} else {
  puts [format "flat_clock: %s flat skew %.1f ps (%s to %s), insertion delay %s ps over %d registers" \
    $corner $skew [ps $earliest] [ps $latest] [ps [expr {$all_sum / $all_count}]] $all_count]
}
set skew_limit [expr {$own + $allowance}]
if {$skew > $skew_limit} {
  lappend failures [format "flat skew %.1f ps over %.1f, the partitions' own %.1f and %s" $skew $skew_limit $own \
    $allowance]
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "flat_clock: PASS, $corner, [expr {$views_mode ? {the top with its partitions' views} : {both levels' netlists}}]"
exit 0
