source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/2_2_macros_pins.odb

# rows end 1.08 um short of each macro, the macros' keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

write_db $build/2_3_taps.odb
