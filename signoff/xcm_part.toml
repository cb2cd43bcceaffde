include = "signoff/xcm_part.limits.toml"
design = "designs/xcm_part.json"
# every tool's time-out times three, as the sign-off command allows for a large design
# (35,000 cells and 8,000 registers); the mutants' equivalence proofs keep their own CPU limit of 20 s
patience = 3

# results of the flow; -D build=FOLDER judges another build
[vars]
build = "build"
# the run whose activity gives power and drop; the heavier of test=workload and test=bist counts
power_run = "test=workload"

[files]
synth = "$build/xcm_part/synth.v"
def = "$build/xcm_part/final.def"
gds = "$build/xcm_part/final.gds"

[power]
workload = "$power_run"

# Port budgets, derived beside the port delays in the partition's SDC: the
# top's flops drive the inputs over up to 2.9 mm of wire, and the outputs
# reach the top's crossbars and expiry merge.
[[timing.port]]
name = ["rst_n", "req_valid", "req_data*", "req_port*", "now*", "pop_valid", "bist_start", "err_clear*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["rsp_ready"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["req_ready", "rsp_valid", "rsp_data*", "rsp_port*", "root_*", "pop_ready", "evt_*", "bist_busy", "bist_done", "bist_fail*", "part_ready", "*_count*", "err_parity", "err_walk"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[mode]]
name = "func"
sdc = ["constraints/xcm_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcm_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xcm_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xcm_part/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched during placement"

[[allow]]
what = "constant_output"
names = ["rsp_data"]
reason = "bits 4:0 of the response word are reserved and zero, and the partition field (20:19) is filled in by the top's response crossbar"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes already synchronized from the top, whose reset synchronizers take the test-mode bypass; the port stays so that every level keeps one test-control interface"
