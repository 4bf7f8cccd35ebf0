set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set signoff_dir build/signoff
if {[info exists ::env(FLAT_SIGNOFF_DIR)]} { set signoff_dir $::env(FLAT_SIGNOFF_DIR) }
set work_dir build/checks/flat_timing
if {[info exists ::env(FLAT_WORK_DIR)]} { set work_dir $::env(FLAT_WORK_DIR) }
# FLAT_REVISION: base (default) or final, whose levels are named with _final
set revision base
if {[info exists ::env(FLAT_REVISION)]} { set revision $::env(FLAT_REVISION) }
if {$revision ni {base final}} {
  puts "flat_timing: FAIL, $mode $corner: FLAT_REVISION must be base or final, not '$revision'"
  exit 1
}
set suffix [dict get {base "" final _final} $revision]
set top_dir $signoff_dir/fingerprint_checker$suffix
set partition_dir $signoff_dir/checker_partition$suffix
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

proc fail {message} {
  global mode corner revision
  set label "$mode $corner"
  if {[info exists revision] && $revision ne "base"} { set label "$revision $label" }
  puts "flat_timing: FAIL, $label: $message"
  exit 1
}

# inputs
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
# the register files have a typical view only, read at every corner
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
set netlists [list $partition_dir/layout/final.v $top_dir/layout/final.v]
# signoff names its parasitics by the kit's corner: SS and FF
set spef [dict create \
  fingerprint_checker $top_dir/parasitics/$process.spef \
  checker_partition $partition_dir/parasitics/$process.spef]
# the final revision's top constraints come with its patched sources
set sdc [dict get {base constraints final build/final/src/constraints} $revision]/fingerprint_checker_$mode.sdc

set routed [list build/checker_partition$suffix/6_final.odb build/fingerprint_checker$suffix/6_final.odb]

set missing {}
foreach file [concat $routed $libraries $netlists [dict values $spef] [list $sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }], so flat timing cannot run"
}

# signoff's netlists must come from the routed databases as they stand
foreach database $routed netlist $netlists {
  if {[file mtime $database] > [file mtime $netlist]} {
    fail "$netlist is older than $database, so signoff must run again"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# net names to their *D_NET indices, from the name map
proc spef_names {text} {
  set start [string first "\n*NAME_MAP\n" $text]
  set end [string first "\n*PORTS\n" $text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set names {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $name $index
    }
  }
  return $names
}

# Bad-input case: drop the parasitics of the listed nets from a copy of that
# level's SPEF. Lines read "level net".
if {[info exists ::env(FLAT_CASE)]} {
  set dropped {}
  foreach line [split [read_text $::env(FLAT_CASE)] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![dict exists $spef [lindex $line 0]]} {
      fail "unparsed line in $::env(FLAT_CASE): $line"
    }
    dict lappend dropped [lindex $line 0] [lindex $line 1]
  }
  dict for {level nets} $dropped {
    set text [read_text [dict get $spef $level]]
    set names [spef_names $text]
    foreach net $nets {
      set start -1
      if {[dict exists $names $net]} {
        set start [string first "\n*D_NET [dict get $names $net] " $text]
      }
      if {$start < 0} {
        fail "$level's SPEF has no parasitics for $net to drop"
      }
      set end [string first "\n*END\n" $text $start]
      set text [string replace $text $start [expr {$end + 4}]]
      puts "flat_timing: case $::env(FLAT_CASE) drops $level net $net from the SPEF"
    }
    set file $work_dir/${mode}_${corner}_${level}_dropped.spef
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    dict set spef $level $file
  }
}

suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design fingerprint_checker
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "the top's netlist has no $instance"
  }
}

proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -quiet -of_objects $pin]
  }
  return [get_nets -quiet $name]
}

# leaf loads and output ports on the flat net
proc load_count {net} {
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Abutted ports. A core port of the top lands on a partition pin at the same
# place, so the top's database holds no wire and its SPEF no net for it. The
# partition's SPEF covers the net from the pin on, and it is joined to the top
# port here by a zero-ohm resistor. Nets without a load are left out.
set top_text [read_text [dict get $spef fingerprint_checker]]
set top_names [spef_names $top_text]
set top_extracted {}
foreach {- index} [regexp -all -inline -line {^\*D_NET (\S+) } $top_text] {
  dict set top_extracted $index 1
}
unset top_text
set abutted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] != 1 || ![[lindex $pins 0] is_hierarchical]} {
    continue
  }
  set pin [lindex $pins 0]
  if {[lsearch -exact $partitions [get_full_name [$pin instance]]] < 0} {
    continue
  }
  if {[dict exists $top_names $name] && [dict exists $top_extracted [dict get $top_names $name]]} {
    continue
  }
  if {[load_count $net] == 0} {
    continue
  }
  lappend abutted $name [regsub {/} [get_full_name $pin] :] \
    [dict get {input I output O} [get_property $port direction]]
}

set file $work_dir/${mode}_${corner}_abutted.spef
set channel [open $file w]
puts $channel "*SPEF \"ieee 1481-1999\""
puts $channel "*DESIGN \"fingerprint_checker\""
puts $channel "*DATE \"[clock format [clock seconds]]\""
puts $channel "*VENDOR \"generated by checks/flat_timing.tcl\""
puts $channel "*PROGRAM \"flat_timing\""
puts $channel "*VERSION \"1\""
puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach {port pin direction} $abutted {
  puts $channel "*D_NET $port 0\n*CONN\n*P $port $direction\n*I $pin $direction"
  puts $channel "*RES\n1 $port $pin 0\n*END\n"
}
close $channel

# The joins go in after the top and before the partitions. A later top-level
# D_NET on the same net replaces what the partitions' SPEF put there.
read_spef [dict get $spef fingerprint_checker]
# a SPEF without a net is a syntax error to the reader
if {[llength $abutted]} {
  read_spef $file
}
foreach instance $partitions {
  read_spef -path $instance [dict get $spef checker_partition]
}

set ::clock_tree_built 1
read_sdc $sdc

# The top's constraints derate only the queue memories. The partitions' own
# constraints give their register files the same 10% for a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# driver classes
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split $annotation "\n"]
set section ""
set unloaded {}
set unextracted {}
set reported {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set reported $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    set net [net_of $driver]
    if {$section eq "unannotated" && $net ne "" && [load_count $net] == 0} {
      lappend unloaded $driver
    } else {
      lappend unextracted "$driver ($section)"
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
    lset unextracted end "[lindex $unextracted end] $load"
  } elseif {[string trim $line] ne ""} {
    puts $annotation
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $reported $kind]} {
    puts $annotation
    fail "the parasitic annotation report has no count of $kind drivers"
  }
}
if {[llength $unloaded] + [llength $unextracted] != [dict get $reported unannotated] + [dict get $reported "partially unannotated"]} {
  fail "the parasitic annotation report lists [expr {[llength $unloaded] + [llength $unextracted]}] drivers against its counts $reported"
}
set file $work_dir/${mode}_${corner}_drivers.txt
set channel [open $file w]
puts $channel "# generated by checks/flat_timing.tcl, drivers outside the top's and partition's SPEF by class"
foreach driver $unloaded {
  puts $channel "without_load $driver"
}
foreach {port pin direction} $abutted {
  puts $channel "abutted $port $pin"
}
foreach driver $unextracted {
  puts $channel "unextracted $driver"
}
close $channel
puts [format "flat_timing: %s %s drivers: %d without load (left out), %d on abutted ports (joined to the partition's SPEF), %d unextracted, listed in %s" \
  $mode $corner [llength $unloaded] [expr {[llength $abutted] / 3}] [llength $unextracted] $file]
if {[llength $unextracted]} {
  foreach driver [lrange $unextracted 0 9] {
    puts "flat_timing: unextracted: $driver"
  }
  fail "unextracted nets with loads: [llength $unextracted]"
}

# worst slack and endpoints, setup and hold
set endpoints [sta::endpoint_count]
set negative 0
foreach side {max min} {
  set name [dict get {max setup min hold} $side]
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29} {
    fail "no $name path is constrained"
  }
  set picoseconds [expr {$slack * 1e12}]
  set violations [sta::endpoint_violation_count $side]
  puts [format "flat_timing: %s %s %s %s worst slack %.1f ps, %d of %d endpoints violating" \
    $revision $mode $corner $name $picoseconds $violations $endpoints]
  if {$picoseconds < 0} {
    incr negative
    report_checks -path_delay $side -slack_max 0 -group_path_count 3 -format full_clock_expanded -digits 1
  }
}
if {$negative} {
  fail "negative slack"
}
puts "flat_timing: PASS, $mode $corner, $revision revision, flat netlists of both levels, every loaded net annotated"
exit 0
