include = "signoff/dse_top.limits.toml"
design = "designs/dse_top.json"
patience = 6

[files]
synth = "build/flow/results/asap7/dse_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dse_top/base/6_final.odb"
gds = "build/flow/results/asap7/dse_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dse_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "dse_lane"
lef = "build/flow/results/asap7/dse_lane/base/dse_lane.lef"
gds = "build/flow/results/asap7/dse_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/dse_lane/base/dse_lane_slow.lib", typical = "build/flow/results/asap7/dse_lane/base/dse_lane_typical.lib", fast = "build/flow/results/asap7/dse_lane/base/dse_lane_fast.lib" }

[[macro]]
name = "dse_rebuild"
lef = "build/flow/results/asap7/dse_rebuild/base/dse_rebuild.lef"
gds = "build/flow/results/asap7/dse_rebuild/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/dse_rebuild/base/dse_rebuild_slow.lib", typical = "build/flow/results/asap7/dse_rebuild/base/dse_rebuild_typical.lib", fast = "build/flow/results/asap7/dse_rebuild/base/dse_rebuild_fast.lib" }

# Ports that the specification's limits leave to the implementation: the
# scan ports in functional mode (the top's register budget) and every port in
# shift mode (the tester's 4.0 ns).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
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
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"
