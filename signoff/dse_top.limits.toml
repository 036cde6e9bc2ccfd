kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_ingest_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_slot_latency_lane0_cycles"
max = 6

[[goal]]
figure = "bench_slot_latency_lane1_cycles"
max = 6

[[goal]]
figure = "bench_slot_latency_lane2_cycles"
max = 6

[[goal]]
figure = "bench_slot_latency_lane3_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 231572
