# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# Test controls held off
# Functional mode holds scan_mode and scan_enable at 0. The implementation
# flow sets DSE_IMPLEMENTATION so that it also repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(DSE_IMPLEMENTATION)]} {
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # The enable reaches every scan flop, and only shift mode, at 10 ns, times
  # its setup, so the flow drops that check here.
  set_false_path -setup -from [get_ports scan_enable]
  # Sign-off holds clock pins to 60 ps of slew at TT. The flow repairs clock
  # nets at SS, where slews run about a tenth higher, and to 50 ps, since a
  # clock net's slew grew by up to a third from the tree's estimate to the
  # routed one (run 14: 92.7 ps at TT behind the split gates).
  set_max_transition -clock_path 50 [all_clocks]
  # Routed nets into the partitions reached 378 ps of slew at SS against the
  # 320 ps limit, where the global route's estimate had them under the
  # flow's 256 ps (run 14). The flow repairs data nets to 260 ps less its
  # margin.
  set_max_transition 260 [current_design]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Flat timing found the lanes' outputs up to 20 ps earlier at FF than their
# views give (lane 1 into station 1: -10.2 ps flat, +10.4 ps on the views,
# run 15). The flow therefore repairs hold with the partitions' arcs
# shortened by a further tenth, about 20 ps on a lane's outputs at FF.
if {[info exists ::env(DSE_IMPLEMENTATION)]} {
  set_timing_derate -early -cell_delay 0.85 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_rebuild}]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]

# Ingest stream
set ingest_inputs [get_ports {ingest_tdata* ingest_tuser* ingest_tlast ingest_tvalid}]
set_input_delay {*}$core -max 311 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 311 [get_ports ingest_tready]
set_output_delay {*}$core -min 0 [get_ports ingest_tready]

# Result stream
set result_outputs [get_ports {result_tdata* result_tuser* result_tlast result_tvalid}]
set_output_delay {*}$core -max 445 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 445 [get_ports result_tready]
set_input_delay {*}$core -min 0 [get_ports result_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test ports
# The chains carry no functional data. They get 40% of their clock's
# period each way, the share that shift mode gives them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set apb_scan_in [get_ports {scan_in[4] scan_in[5]}]
set apb_scan_out [get_ports {scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 356 [concat $core_scan_in [get_ports scan_enable]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports scan_enable]]
set_output_delay {*}$core -max 356 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2000 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 2000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer, placed
# beside the pin, so a bound of one core period (APB: 2.0 ns) keeps that
# wire short. Hold has no meaning for an asynchronous input. The input delay
# of 0 only gives the pin an arrival, without which the bound times nothing.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$apb 0 [get_ports rst_apb_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# Clock crossings
# Every transfer between the clocks is a handshake through a dse_sync
# pair, or data that its request or acknowledge holds still for at least
# two cycles of the receiving clock. One core period bounds each crossing,
# whatever the clock trees, and hold is dropped because no edge pair
# between unrelated clocks defines it.
set apb_to_core_sync [get_cells {u_settings.u_load_req_sync.stage1* u_settings.u_snapshot_req_sync.stage1*}]
set core_to_apb_sync [get_cells {u_settings.u_load_ack_sync.stage1* u_settings.u_reload_sync.stage1*
  u_settings.u_snapshot_ack_sync.stage1* u_settings.u_status_sync.stage1*}]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_apb] -to $apb_to_core_sync
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_apb_sync
set_false_path -hold -from [get_clocks clk_apb] -to $apb_to_core_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_to_apb_sync

# Held set and counter snapshot
# The implementation flow swaps every flop for its scan twin after it reads
# this file, and OpenSTA drops a swapped register from an exception. The
# flow therefore bounds these crossings by clock, and sign-off names the
# registers.
if {[info exists ::env(DSE_IMPLEMENTATION)]} {
  set held_set [get_clocks clk_apb]
  set snapshot [get_clocks clk_core]
} else {
  set held_set [get_cells u_settings.u_apb_regs.held_*]
  set snapshot [get_cells u_settings.u_counters.snapshot*]
}
set_max_delay 889 -ignore_clock_latency -from $held_set -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from $snapshot -to [get_clocks clk_apb]
set_false_path -hold -from $held_set -to [get_clocks clk_core]
set_false_path -hold -from $snapshot -to [get_clocks clk_apb]
