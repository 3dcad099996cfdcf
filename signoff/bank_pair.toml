include = "signoff/bank_pair.limits.toml"
design = "designs/bank_pair.json"

[files]
synth = "build/bank_pair/1_synth.v"
odb = "build/bank_pair/6_final.odb"
gds = "build/bank_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_pair_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"
