source flow/platform.tcl
set build $::env(BUILD_DIR)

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
