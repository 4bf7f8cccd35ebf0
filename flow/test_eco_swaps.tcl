# The ECO's swap step (eco_apply_swaps in flow/eco.tcl) on the placed
# partition: a plan of flavor swaps is applied, and a plan that changes a
# cell's footprint, or has a line it cannot read, stops it with an error.
# Then the plan's connection guard (eco_check_connections): it passes on
# unchanged connections and stops on a gate whose two inputs were swapped,
# as the resizer's pin swap does. A swap of an instance whose name has
# backslashes before its brackets, as the top's names have, is applied.
# Then the setup swap of the kit hold buffers (eco_hold_cell_setup_swaps).
# Exits 1 if any of the eight cases goes otherwise.
source flow/platform.tcl
source flow/eco.tcl
read_db $::env(CHECK_DB)
read_platform_libs {slow fast}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dir [file dirname $::env(CHECK_DB)]/test_eco_swaps
file mkdir $dir
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} { lappend buffers [$inst getName] }
  if {[llength $buffers] == 2} break
}
if {[llength $buffers] < 2} {
  puts "test-eco-swaps: the placed partition has fewer than two BUFx2_ASAP7_75t_R cells"
  exit 1
}
lassign $buffers first second
proc plan {file lines} {
  set handle [open $file w]
  puts $handle "# written by flow/test_eco_swaps.tcl"
  foreach line $lines { puts $handle $line }
  close $handle
}
set failures 0

plan $dir/good.txt [list "$first BUFx2_ASAP7_75t_SL"]
if {[catch {eco_apply_swaps $dir/good.txt} message]} {
  puts "test-eco-swaps: FAIL: a flavor swap was refused: $message"
  incr failures
} elseif {[[[$block findInst $first] getMaster] getName] ne "BUFx2_ASAP7_75t_SL"} {
  puts "test-eco-swaps: FAIL: the flavor swap was not applied"
  incr failures
} else {
  puts "test-eco-swaps: a flavor swap ($first to BUFx2_ASAP7_75t_SL) is applied"
}

# an instance name with backslashes before its brackets, as the top's names
# have, is read as written
set escaped [$block findInst $second]
$escaped rename {test_escaped\[0\]_buffer}
plan $dir/escaped.txt [list "[$escaped getName] BUFx2_ASAP7_75t_SL"]
if {[catch {eco_apply_swaps $dir/escaped.txt} message]} {
  puts "test-eco-swaps: FAIL: a swap of [$escaped getName] was refused: $message"
  incr failures
} elseif {[[$escaped getMaster] getName] ne "BUFx2_ASAP7_75t_SL"} {
  puts "test-eco-swaps: FAIL: the swap of [$escaped getName] was not applied"
  incr failures
} else {
  puts "test-eco-swaps: a swap of an instance with escaped brackets ([$escaped getName]) is applied"
}
$escaped swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
$escaped rename $second

plan $dir/footprint.txt [list "$second BUFx4_ASAP7_75t_R"]
if {![catch {eco_apply_swaps $dir/footprint.txt} message]} {
  puts "test-eco-swaps: FAIL: a plan that changes $second's footprint was applied"
  incr failures
} elseif {![string match "*no flavor of*" $message]} {
  puts "test-eco-swaps: FAIL: the footprint plan failed for another reason: $message"
  incr failures
} else {
  puts "test-eco-swaps: a plan that changes a footprint fails: $message"
}

plan $dir/unparsed.txt [list "$second BUFx2_ASAP7_75t_SL extra"]
if {![catch {eco_apply_swaps $dir/unparsed.txt} message]} {
  puts "test-eco-swaps: FAIL: a plan with an unparsed line was applied"
  incr failures
} elseif {![string match "*unparsed line*" $message]} {
  puts "test-eco-swaps: FAIL: the unparsed plan failed for another reason: $message"
  incr failures
} else {
  puts "test-eco-swaps: a plan with an unparsed line fails: $message"
}
set connections [eco_connections]
if {[catch {eco_check_connections $connections} message]} {
  puts "test-eco-swaps: FAIL: the connection guard stopped on unchanged connections: $message"
  incr failures
} else {
  puts "test-eco-swaps: the connection guard passes unchanged connections"
}

# a two-input gate whose inputs are on two different nets gets them swapped
set gate ""
foreach inst [$block getInsts] {
  if {![string match "AND2x2_ASAP7_75t_*" [[$inst getMaster] getName]]} continue
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  if {[$a getNet] ne "NULL" && [$b getNet] ne "NULL" && [[$a getNet] getName] ne [[$b getNet] getName]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  puts "test-eco-swaps: FAIL: the placed partition has no AND2x2 with two input nets"
  incr failures
} else {
  set net_a [$a getNet]
  set net_b [$b getNet]
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
  if {![catch {eco_check_connections $connections} message]} {
    puts "test-eco-swaps: FAIL: the connection guard passed [$gate getName] with its inputs swapped"
    incr failures
  } elseif {![string match "*changed the connections of 2 nets*" $message]} {
    puts "test-eco-swaps: FAIL: the connection guard failed for another reason: $message"
    incr failures
  } else {
    puts "test-eco-swaps: a gate with swapped inputs stops the plan: $message"
  }
}

# The kit hold buffer swap for setup (eco_hold_cell_setup_swaps): a hold
# buffer put in front of the worst setup endpoint's data pin stays as it is
# while its hold room is short of the asked room, and takes the next faster
# flavor once the room is there.
set_flow_rc
estimate_parasitics -placement
set path [lindex [find_timing_paths -path_delay max -scenes slow] 0]
set endpoint [get_full_name [get_property $path endpoint]]
insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins [get_pins $endpoint] \
  -buffer_name test_hold_cell -net_name test_hold_cell_net
set hold_cell ""
foreach inst [$block getInsts] {
  if {[string match test_hold_cell* [$inst getName]]} { set hold_cell $inst }
}
if {$hold_cell eq ""} {
  puts "test-eco-swaps: FAIL: no hold buffer test_hold_cell* after insert_buffer"
  exit 1
}
estimate_parasitics -placement
set slack [sta::worst_slack -scene slow -max]
set held [eco_hold_cell_setup_swaps [expr {$slack + 1}] 1e6]
set master [[$hold_cell getMaster] getName]
if {$held != 0 || $master ne "HB4xp67_ASAP7_75t_R"} {
  puts "test-eco-swaps: FAIL: the hold buffer swap took $held cells and left [$hold_cell getName] as $master, with less hold room than asked"
  incr failures
} else {
  puts "test-eco-swaps: a kit hold buffer short of its hold room keeps its flavor"
}
set swapped [eco_hold_cell_setup_swaps [expr {$slack + 1}] -1e6]
set master [[$hold_cell getMaster] getName]
if {$swapped < 1 || $master ne "HB4xp67_ASAP7_75t_L"} {
  puts "test-eco-swaps: FAIL: the hold buffer swap took $swapped cells and left [$hold_cell getName] as $master, expected HB4xp67_ASAP7_75t_L"
  incr failures
} else {
  puts "test-eco-swaps: a kit hold buffer on a setup path with hold room takes the faster flavor ($master, $endpoint)"
}
exit [expr {$failures ? 1 : 0}]
