include = "signoff/fingerprint_checker.limits.toml"
design = "build/final/src/designs/fingerprint_checker.json"

# the flat top with four hardened partitions needs longer tool time-outs
patience = 2

# the final partition's views and GDS; -D partition_views=FOLDER and
# -D partition_gds=FILE judge the top against copies
[vars]
partition_views = "build/checker_partition_final/views"
partition_gds = "build/checker_partition_final/6_final.gds"

# the top's own netlist is the base revision's; its layout is the base's
# routed database after a timing ECO against the final partition
[files]
synth = "build/fingerprint_checker/1_synth.v"
odb = "build/fingerprint_checker_final/6_final.odb"
gds = "build/fingerprint_checker_final/6_final.gds"

# the start is the base top's routed database, from which the final top's
# ECO begins (flow/final.mk); its outline and pins are the base revision's.
# The base top's own final database can't serve: where both ECOs make the
# same swaps it is byte for byte the final top's, and the check then stops
# with "frozen.start is the final layout itself"
[frozen]
start = "build/fingerprint_checker/6_2_route.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "outline and pins freeze with the base revision, which ships for first lots"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/final/src/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/macros/fakeregfile_64x64.v"]

[[macro]]
name = "checker_partition"
lef = "$partition_views/checker_partition.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/checker_partition_slow.lib", fast = "$partition_views/checker_partition_fast.lib", typical = "$partition_views/checker_partition_typical.lib" }

[[mode]]
name = "func"
sdc = ["build/final/src/constraints/fingerprint_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/fingerprint_checker_shift.sdc"]

# Reserved request bits 127:120 of both L2 ports are 0, and PAIRING and
# IRQ_ENABLE leave their reserved write bits unread (the interface document's
# L2 request word and register map).
[[allow]]
what = "constant_output"
names = ["l2_write0_data[120]", "l2_write0_data[121]", "l2_write0_data[122]", "l2_write0_data[123]",
         "l2_write0_data[124]", "l2_write0_data[125]", "l2_write0_data[126]", "l2_write0_data[127]",
         "l2_write1_data[120]", "l2_write1_data[121]", "l2_write1_data[122]", "l2_write1_data[123]",
         "l2_write1_data[124]", "l2_write1_data[125]", "l2_write1_data[126]", "l2_write1_data[127]"]
reason = "bits 127:120 of the L2 request word are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write data bits 31:13 and 7:5 are reserved in every register and not stored"

# Crossings between clk and apb_clk (the specification's clocks and resets
# sections): the pairing handshake's request and acknowledge each pass a
# two-flop synchronizer, the multi-bit values they carry are held while the
# handshake is open and taken on the synchronized request or acknowledge,
# and each reset is released through its own reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_pairing.exchange_request", "u_registers.exchange_acknowledge", "u_registers.fence[2]"]
reason = "request and acknowledge of the pairing handshake and the APB side's ready after a fabric reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pairing.exchange_status", "u_registers.exchange_pairing"]
reason = "the pairing and the status cross as a whole, held by the sender while the handshake is open and loaded on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
reason = "the APB reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage", "fabric_rst_n",
      "u_fabric_reset_apb.first_stage", "u_fabric_reset_apb.second_stage"]
reason = "the fabric reset is asserted asynchronously and released through its reset synchronizers, the one in the fabric domain with a third stage (fabric_rst_n)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_pairing.u_acknowledge_sync.first_stage", "u_pairing.u_acknowledge_sync.second_stage",
      "u_pairing.u_ready_sync.first_stage", "u_pairing.u_ready_sync.second_stage"]
reason = "the pin clears the acknowledge and ready synchronizers with the same event that asserts fabric_rst_n, which holds every register they steer in reset from the next clk edge on; the status word the acknowledge may load at that edge is loaded again before the next request"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# the register-write runs of the patched top bench
[[extra_bench]]
top = "fingerprint_checker_tb"
files = ["build/final/src/tb/bench_pkg.sv", "build/final/src/tb/fingerprint_checker_tb.sv"]
plusargs = ["+test=regwrite_workload", "+test=regwrite_mismatch", "+test=regwrite_order", "+test=regwrite_fabric_reset", "+test=regwrite_apb_reset", "+test=regwrite_fault"]
