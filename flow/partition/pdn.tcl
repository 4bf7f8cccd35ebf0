source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the
# partition's supply pins for the top's M7 straps
define_pdn_grid -name core_grid -voltage_domains Core -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Window buffer macros: their M4 supply bars join M5 straps above them.
# Each macro draws about a fifth of the partition's power, more than the
# core's M5 straps (one or two a net over its 8.4 um) can feed. Straps at
# 1.08 um give each bar four vias a net.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells fakeregfile_64x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
