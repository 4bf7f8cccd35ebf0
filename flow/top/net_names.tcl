# Renames every net that bears the name of a cell to NAME_clock, in a
# final database written before flow/top/cts.tcl named its nets apart from
# its buffers: a Verilog netlist cannot hold a cell and a wire of one name,
# and sign-off's gate simulation, proofs and power stopped on
# clkbuf_memory_1. Wires, cells and the GDS's shapes do not change.
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_clock
    incr renamed
  }
}
puts "net_names: $renamed nets renamed"
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
