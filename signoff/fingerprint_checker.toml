include = "signoff/fingerprint_checker.limits.toml"
design = "designs/fingerprint_checker.json"

# the flat top with four hardened partitions needs longer tool time-outs
patience = 2

[files]
synth = "build/fingerprint_checker/1_synth.v"
odb = "build/fingerprint_checker/6_final.odb"
gds = "build/fingerprint_checker/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "checker_partition"
lef = "build/checker_partition/views/checker_partition.lef"
gds = "build/checker_partition/6_final.gds"
lib = { slow = "build/checker_partition/views/checker_partition_slow.lib", fast = "build/checker_partition/views/checker_partition_fast.lib", typical = "build/checker_partition/views/checker_partition_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fingerprint_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fingerprint_checker_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
