source flow/top/load.tcl
read_db $build/2_2_macros_pins.odb

# rows stop 0.54 um short of every macro, which leaves the 6 um channels
# about 4.9 um of rows
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

write_db $build/2_3_taps.odb
