source flow/platform.tcl
set build $::env(BUILD_DIR)
# global_connect names every port buffer, which is dont_touch and has had
# its supply since the floorplan
suppress_message ODB 383

proc read_top_lefs {} {
  read_platform_lefs
  read_lef $::env(PARTITION_LEF)
}

# kit cells and queue memories, then the partition's timing view at each
# corner asked for
proc read_top_libs {corners} {
  read_platform_libs $corners
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_liberty -corner $corner [partition_lib $corner]
    }
  } else {
    read_liberty [partition_lib $corners]
  }
}

proc partition_lib {corner} {
  return [file join $::env(PARTITION_VIEWS) checker_partition_$corner.lib]
}

# Cells that the placer and the repairs left in the west end, the port
# buffers at the die edge among them, join its group ahead of each
# legalization, since the legalizer keeps every other cell out of it. So do
# cells in the partition's keep-out beside it (hold buffers at partition
# 0's scan inputs), which have no legal site nearer.
proc join_west_end {} {
  set block [ord::get_db_block]
  set west_end [$block findRegion west_end]
  set group [lindex [$west_end getGroups] 0]
  set edge [[[$block findInst u_partition0] getBBox] xMin]
  foreach box [$west_end getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set bounds [$inst getBBox]
      set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
      set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
      if {$x < $edge && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Each core port has exactly one buffer of the top's own, in the band
# under its pin, which no repair may size, move or remove, nor buffer its
# two nets again. port_buffers.py marks them in the database, and this
# marks them again for the scripts that call it.
proc keep_abutted_nets {} {
  set buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_partition*/core_*]]] \
    -filter "ref_name != checker_partition"]
  set_dont_touch $buffers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers]]
}
