set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set signoff_dir build/signoff
if {[info exists ::env(FLAT_SIGNOFF_DIR)]} { set signoff_dir $::env(FLAT_SIGNOFF_DIR) }
set top_dir $signoff_dir/fingerprint_checker
set partition_dir $signoff_dir/checker_partition
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}

proc fail {message} {
  global mode corner
  puts "flat_timing: FAIL, $mode $corner: $message"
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
set top_spef $top_dir/parasitics/$process.spef
set partition_spef $partition_dir/parasitics/$process.spef
set sdc constraints/fingerprint_checker_$mode.sdc

set routed [list build/checker_partition/6_final.odb build/fingerprint_checker/6_final.odb]

set missing {}
foreach file [concat $routed $libraries $netlists [list $top_spef $partition_spef $sdc]] {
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

# parasitics before the constraints, whose port budgets read the loads
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

set ::clock_tree_built 1
read_sdc $sdc

# The top's constraints derate only the queue memories. The partitions' own
# constraints give their register files the same 10% for a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# every loaded net annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  fail "the parasitic annotation report has no count of unannotated drivers"
}
if {$unannotated > 0} {
  set lines [lrange [split [string trim $annotation] "\n"] 0 8]
  puts [join $lines "\n"]
  fail "$unannotated nets have no parasitics"
}

# worst slack: setup at the slow corner, hold at both
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set negative 0
foreach side $checks {
  set name [dict get {max setup min hold} $side]
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29} {
    fail "no $name path is constrained"
  }
  set picoseconds [expr {$slack * 1e12}]
  puts [format "flat_timing: %s %s %s worst slack %.1f ps" $mode $corner $name $picoseconds]
  if {$picoseconds < 0} {
    incr negative
    report_checks -path_delay $side -slack_max 0 -group_path_count 3 -format full_clock_expanded -digits 1
  }
}
if {$negative} {
  fail "negative slack"
}
puts "flat_timing: PASS, $mode $corner, flat netlists of both levels with every net annotated"
exit 0
