include = "signoff/dse_lane.limits.toml"
design = "designs/dse_lane.json"
patience = 3

[files]
synth = "build/flow/results/asap7/dse_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dse_lane/base/6_final.odb"
gds = "build/flow/results/asap7/dse_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dse_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dse_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Port budgets from the top floorplan (Cornerstone-DSE port budgets and
# floorplan figures), and the tester's 4.0 ns in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.237]
output_ns = [0.0, 0.215]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"
