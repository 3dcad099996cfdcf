include = "signoff/eu_regfile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eu_regfile/1_synth.v"
odb = "build/eu_regfile/8_final.odb"
gds = "build/eu_regfile/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eu_regfile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eu_regfile_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "bank_pair"
lef = "build/bank_pair/views/bank_pair.lef"
gds = "build/bank_pair/8_final.gds"
lib = { slow = "build/bank_pair/views/bank_pair_slow.lib", fast = "build/bank_pair/views/bank_pair_fast.lib", typical = "build/bank_pair/views/bank_pair_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_req", "u_ahb.snap_req"]
gated_by = ["core_rst_n"]
reason = "requests of the control and status handshakes into clk, two flops in eu_sync, reset by the core reset copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_ack", "u_ahb.snap_ack", "core_rst_n"]
reason = "acknowledges of both handshakes, and the core reset copy for STATUS.CORE_RESET, into hclk through eu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_word", "u_ahb.snapshot_core"]
reason = "held words, stable while their request or acknowledge is high, captured under the synchronized request (ctrl_word) or acknowledge (snapshot)"
