source flow/top/load.tcl

read_top_lefs
read_top_libs slow
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

write_db $build/2_1_linked.odb
