source flow/top/load.tcl
source flow/top/report.tcl
source flow/eco.tcl
set reports $build/reports
file mkdir $reports
# Parasitics of the routed wires come from a session of its own
# (flow/extract.tcl): extract_parasitics drops the router's patches from the
# wires it reads, so this session, which routes again, must not run it first.
exec -ignorestderr env EXTRACT_STAGE=6_2_route openroad -exit -no_init -threads $::env(THREADS) \
  flow/extract.tcl >@ stdout
read_db $build/6_2_route.odb
read_guides $build/6_1_global_route.guide
read_top_libs {slow fast}
set_flow_rc
set_wire_rc -clock -layer M5
set_flow_dont_use
keep_abutted_nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
eco_read_spef $build/6_2_route.spef
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_enable]
# the enable's setup is judged in signoff's shift mode, as in placement
set_false_path -setup -from [get_ports scan_enable]
eco_read_spef $build/6_2_route.spef

set eco_setup_margin 2
set eco_hold_margin 5
proc eco_legalize {} {
  join_west_end
  detailed_placement
}
# ECO_REPAIR=0 fills and writes the routed database as it stands, without
# repair or routing again, for a run whose ECO routing cannot finish in time
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair} {
  lassign [eco_snapshot] cells_before nets_before
  eco_repair

  # The first routed ECO stopped in its third pass with DRT-1231 on an
  # untouched flop (u_compare.spare[27]) beside new cells, out of the reach
  # of flow/eco.tcl, a micron in the same row. Here the nets of every cell
  # within two microns, in the rows above and below as well, lose their
  # wires too and are routed again along their old guides.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set reach [expr {2 * $dbu}]
  set moved {}
  set near_rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    dict set moved $name 1
    set box [$inst getBBox]
    dict lappend near_rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set destroyed 0
  foreach inst [$block getInsts] {
    if {[dict exists $moved [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set near 0
    foreach other [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $near_rows $other]} continue
      foreach span [dict get $near_rows $other] {
        lassign $span low high
        if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "eco: $destroyed more wires removed within two microns and a row of the changed cells"
}

if {$repair} {
  # Eight passes at most: the partition's first full route took nine passes
  # and 2 h 12 min, of which 49 minutes went to the last 2,113 violations and
  # 21 minutes to the last 12. An ECO starts from a clean route, and what an
  # eighth pass leaves stays in the report.
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 8 -verbose 1
  set markers 0
  set drc [open $reports/6_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $drc
  puts "6_eco: $markers router violations"
}
check_antennas -report_file $reports/6_eco_antennas.txt

# Plain fillers of every flavor, since a gap takes the threshold implant of
# its neighbours. Decaps are left out: placed after routing, their M1 can
# break spacing to the finished wires.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# figures from extracted wires; the kit has one rule set, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
eco_read_spef $build/6_final.spef
report_top_stage 6_eco
