include = "signoff/bank_pair.limits.toml"
design = "designs/bank_pair.json"

[files]
synth = "build/bank_pair/1_synth.v"
odb = "build/bank_pair/8_final.odb"
gds = "build/bank_pair/8_final.gds"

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

# partition port budgets, as the plan derives them (section Partition port
# budgets); the minimum input delays come from release 1.1's flat timing
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.03, 0.64]

[[timing.port]]
name = ["wb_valid", "wb_thread*", "wb_reg*", "opnd_ready"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["wb_lane_en*", "wb_data*"]
modes = ["func"]
input_ns = [-0.015, 0.53]

[[timing.port]]
name = ["coll_all_done"]
modes = ["func"]
input_ns = [0.06, 0.66]

[[timing.port]]
name = ["req_valid*", "req_sram*", "req_row*", "req_tag*", "req_mask*"]
modes = ["func"]
input_ns = [0.015, 0.30]

[[timing.port]]
name = ["coll_alloc", "coll_used*", "wb_sweep", "wb_inject*"]
modes = ["func"]
input_ns = [0.035, 0.30]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.06, 0.30]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 0.991]

[[timing.port]]
name = ["coll_head_done"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["opnd_data*"]
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.30]         # requests and control from the strip's registers
output_ns = [0.0, 0.70]        # credits, write queue state and parity reports

[[timing.port]]
name = ["req_valid*", "req_sram*", "req_row*", "req_tag*", "req_mask*"]
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = ["coll_alloc", "coll_used*", "wb_sweep", "wb_inject*"]
modes = ["shift"]
input_ns = [0.035, 4.0]

[[timing.port]]
name = ["rst_n", "coll_all_done"]
modes = ["shift"]
input_ns = [0.06, 4.0]

[[timing.port]]
name = ["ret_*"]
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
