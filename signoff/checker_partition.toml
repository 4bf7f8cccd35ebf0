include = "signoff/checker_partition.limits.toml"
design = "designs/checker_partition.json"

[files]
synth = "build/checker_partition/1_synth.v"
odb = "build/checker_partition/6_final.odb"
gds = "build/checker_partition/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/checker_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/checker_partition_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
