source flow/top/load.tcl
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows get the partition's own rails and M5 and M6 straps, which
# stop at the partitions. M7 straps run over everything and land on the
# partitions' M6 supply pins. The M8 and M9 mesh takes the supply from the
# bumps (bumps.py), two straps of each net under every bump pad.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset centres a strap pair in each channel between the queue
# memories, whose rail segments are fed from these straps alone.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.8
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The floorplan's two-row halo puts the partitions' south keep-out edge on
# the VSS rail at y 18.9 um, so the south channel's M5 straps would stop a
# row short of it and leave that rail without a via under the partitions.
# pdngen's halo replaces the instance's own, and one row on the south side
# lets the straps reach the rail. On the north side the halo takes in the
# port buffer band, whose rows keep their rails but get their straps from
# band_supply.py: the core grid's M5 straps there would stand on the tracks
# of the port pins.
set block [ord::get_db_block]
set band [expr {double([[$block getCoreArea] yMax] - [[[$block findInst u_partition0] getBBox] yMax]) \
  / [$block getDbUnitsPerMicron]}]
define_pdn_grid -name partitions -macro -cells checker_partition -voltage_domains CORE \
  -halo [list 0.54 0.27 0.54 $band]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Sign-off's drop analysis feeds each partition at the middle of its M6 pins,
# and with the top's M7 pattern the nearest VSS strap would stand 4.2 um
# away on partition 1, at the end of a long stretch of pin. Over the
# partitions the straps come in touching VDD and VSS pairs instead, one pair
# 0.4 um either side of that middle, which leaves the same share of M7 to
# signals.
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 7.43
add_pdn_connect -grid partitions -layers {M7 M8}

# The queue memories' M4 supply bars join M5 straps at 1.08 um over them,
# four vias a net on each bar, since the core's straps at 5.4 um leave the
# worst VDD drop at a memory.
define_pdn_grid -name queues -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb
