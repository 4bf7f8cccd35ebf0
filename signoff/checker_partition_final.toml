include = "signoff/checker_partition.limits.toml"
design = "build/final/src/designs/checker_partition.json"

# longer time-outs for gate-level runs of the bench tests on 20,000 cells
patience = 2

# the folder of the final database and GDS; -D layout=FOLDER judges a copy
[vars]
layout = "build/checker_partition_final"

[files]
synth = "build/checker_partition_final/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# the final revision is implemented in the base revision's final database
[frozen]
start = "build/checker_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "outline and pins freeze with the base revision, which ships for first lots"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/final/src/macros/fakeregfile_128x64.v"]

# the reserved and core number bits of the release request, which the top sets
[[allow]]
what = "constant_output"
names = ["release_request[118]", "release_request[119]", "release_request[120]",
         "release_request[121]", "release_request[122]", "release_request[123]", "release_request[124]",
         "release_request[125]", "release_request[126]", "release_request[127]"]
reason = "release_request bits 119:118 are the core number, set by the top, and 127:120 are reserved 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is reserved, since the clock gates take scan_enable as their test enable"

[[mode]]
name = "func"
sdc = ["build/final/src/constraints/checker_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/checker_partition_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# core ports, registered at the pins: the core's 500 ps in and 470 ps out plus 30 ps of top wiring
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.02, 0.53]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# top interface and scan ports: 520 ps for the top's side of the south channel, 417 ps for the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift: half of the 10 ns cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# partition on its own ports, the top's role played by the patched bench
[[extra_bench]]
top = "checker_partition_tb"
files = ["build/final/src/tb/checker_partition_tb.sv"]
plusargs = ["+test=crc", "+test=windows +seed=1", "+test=windows +seed=2", "+test=short", "+test=pause", "+test=forward", "+test=drain", "+test=limits", "+test=fingerprint +vectors=build/final/src/tests/cases/partition_fingerprint_vectors.hex", "+test=regwrite", "+test=reset"]

# the top bench's register-write runs, on the patched partition inside the top
[[extra_bench]]
top = "fingerprint_checker_tb"
files = ["build/final/src/rtl/apb_registers.sv", "build/final/src/rtl/channel_register.sv", "build/final/src/rtl/compare_unit.sv", "build/final/src/rtl/l2_arbiter.sv", "build/final/src/rtl/l2_output_queue.sv", "build/final/src/rtl/pair_order.sv", "build/final/src/rtl/pairing_control.sv", "build/final/src/rtl/release_queue.sv", "build/final/src/rtl/reset_synchronizer.sv", "build/final/src/rtl/sram_128x64.sv", "build/final/src/rtl/synchronizer.sv", "build/final/src/rtl/fingerprint_checker.sv", "build/final/src/tb/bench_pkg.sv", "build/final/src/tb/fingerprint_checker_tb.sv"]
plusargs = ["+test=regwrite_workload", "+test=regwrite_mismatch", "+test=regwrite_order", "+test=regwrite_fabric_reset", "+test=regwrite_apb_reset", "+test=regwrite_fault"]
