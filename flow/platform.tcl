set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_platform_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# slow is SS 0.63 V 100 C, fast FF 0.77 V 0 C, typical TT 0.70 V 25 C; the
# macros have their typical view at every corner
proc corner_libs {corner} {
  global lib_dir
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro $::env(MACROS) {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_platform_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libs $corners] {
      read_liberty $file
    }
  }
}

# cells the flow never adds: the platform's list, scan flops and clock
# gates outside the scan swap, and DFFHQx4, which has no scan twin
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
}

proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Hold repair with the kit's hold buffers (HB1xp67 to HB4xp67) allowed. The
# platform bars every *xp* cell; the hold buffers give more delay per area
# than the BUFx2 chains that repair_timing -hold builds otherwise. They are
# allowed for the hold repair only, so that no setup or slew repair picks a
# slow cell, and barred again after it. HOLD_CELLS names them; where it is
# unset or empty the repair uses the flow's buffers alone.
proc repair_hold {args} {
  if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
  repair_timing -hold {*}$args
  set_flow_dont_use
}

# The hold buffers have an xp67 output stage: on a 30 um net one takes about
# 200 ps and breaks the slew limit after routing. A hold buffer whose net
# spans more than 10 um gets a BUFx2 beside it that drives the net. Hold
# must be repaired again after it, for the delay that this takes off.
set ::hold_drivers 0
proc buffer_hold_cell_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 10 * $dbu} continue

    # the loads move to a new net behind the new driver, under a name that
    # no earlier stage has taken
    set name holddrive_[incr ::hold_drivers]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name holddrive_[incr ::hold_drivers]
    }
    set driver [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} continue
      $pin disconnect
      $pin connect $driven
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $driven
    }
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    $driver setLocation {*}[$inst getLocation]
    $driver setPlacementStatus PLACED
    incr count
  }
  puts "repair_hold: $count hold buffers on nets over 10 um got a driver"
}
