name,figure,value
dse_lane,bench_ingest_beats_per_cycle,1
dse_lane,bench_slot_latency_lane0_cycles,6
dse_lane,bench_slot_latency_lane1_cycles,6
dse_lane,bench_slot_latency_lane2_cycles,6
dse_lane,bench_slot_latency_lane3_cycles,6
dse_lane,cell_area_um2,3854.49
dse_lane,core_area_um2,23337.5
dse_lane,die_area_um2,23700
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.001994
dse_lane,period_ns,0.889
dse_lane,power_mw,85.3163
dse_lane,setup_slack_ns,0.048939
dse_lane,synth_cells,22486
dse_lane,timed_endpoints,19932
dse_lane,wire_length_um,219057
dse_rebuild,bench_ingest_beats_per_cycle,1
dse_rebuild,bench_slot_latency_lane0_cycles,6
dse_rebuild,bench_slot_latency_lane1_cycles,6
dse_rebuild,bench_slot_latency_lane2_cycles,6
dse_rebuild,bench_slot_latency_lane3_cycles,6
dse_rebuild,cell_area_um2,3738.71
dse_rebuild,core_area_um2,17920.9
dse_rebuild,die_area_um2,18258
dse_rebuild,excepted_endpoints,0
dse_rebuild,exceptions,2
dse_rebuild,hold_slack_ns,0.005805
dse_rebuild,period_ns,0.889
dse_rebuild,power_mw,68.5043
dse_rebuild,setup_slack_ns,0.149712
dse_rebuild,synth_cells,18216
dse_rebuild,timed_endpoints,20396
dse_rebuild,wire_length_um,188570
dse_top,bench_ingest_beats_per_cycle,1
dse_top,bench_slot_latency_lane0_cycles,6
dse_top,bench_slot_latency_lane1_cycles,6
dse_top,bench_slot_latency_lane2_cycles,6
dse_top,bench_slot_latency_lane3_cycles,6
dse_top,cell_area_um2,8187.62
dse_top,core_area_um2,230495
dse_top,die_area_um2,231572
dse_top,excepted_endpoints,4498
dse_top,exceptions,25
dse_top,hold_slack_ns,0.006879
dse_top,max_delays_ns,7.889
dse_top,period_ns,0.889
dse_top,power_mw,431.914
dse_top,setup_slack_ns,0.010943
dse_top,synth_cells,35814
dse_top,timed_endpoints,50312
dse_top,wire_length_um,830712
