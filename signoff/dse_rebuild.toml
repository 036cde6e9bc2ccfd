include = "signoff/dse_rebuild.limits.toml"
design = "designs/dse_rebuild.json"
patience = 3

[files]
synth = "build/flow/results/asap7/dse_rebuild/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dse_rebuild/base/6_final.odb"
gds = "build/flow/results/asap7/dse_rebuild/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/dse_rebuild_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dse_rebuild_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"
