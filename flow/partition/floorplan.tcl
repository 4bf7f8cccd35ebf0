source flow/platform.tcl
set build $::env(BUILD_DIR)

read_platform_lefs
read_platform_libs slow
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# cell area as placed after the scan swap, each DFFHQNxN counted as its SDFHxN
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline: 1,870 sites by 279 rows (100.98 by 75.33 um), the frozen
# RTL's cells with scan and its macros at 51% utilization, rounded up to
# whole rows. The final revision is implemented in the same outline.
set utilization 0.51
set site_width 0.054
set row_height 0.270
set core_width [expr {1870 * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows 279
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, at %.0f%% %.1f um2" \
  $cell_area $macro_area [expr {$utilization * 100}] $core_area]
puts [format "floorplan: core %.3f by %.3f um, %d rows, utilization %.1f%%" \
  $core_width $core_height $rows [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# a thin margin keeps edge pins clear of the core's straps and rails
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
