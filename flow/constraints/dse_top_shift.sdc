# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# Test controls on
# Shift mode holds scan_enable and scan_mode at 1: every flop takes its scan
# input and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets
# The tester drives and strobes every port 4.0 ns from the 10 ns shift
# edge, which leaves 6.0 ns for its own skew and the package.
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[4] scan_in[5]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4] scan_out[5]}]
set core_inputs [get_ports {ingest_tdata* ingest_tuser* ingest_tlast ingest_tvalid result_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {ingest_tready result_tdata* result_tuser* result_tlast result_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Asynchronous resets
# With the synchronizers bypassed, each reset pin reaches every register of
# its clock. Half the shift period bounds that tree, and hold has no meaning
# for an asynchronous input. The input delay of 0 only gives the pin an
# arrival, without which the bound times nothing.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$apb 0 [get_ports rst_apb_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# Clock crossings
# The handshake paths are the functional ones, with the same bound of one
# core period and no hold check between unrelated clocks.
set apb_to_core_sync [get_cells {u_settings.u_load_req_sync.stage1* u_settings.u_snapshot_req_sync.stage1*}]
set core_to_apb_sync [get_cells {u_settings.u_load_ack_sync.stage1* u_settings.u_reload_sync.stage1*
  u_settings.u_snapshot_ack_sync.stage1* u_settings.u_status_sync.stage1*}]
set held_set [get_cells u_settings.u_apb_regs.held_*]
set snapshot [get_cells u_settings.u_counters.snapshot*]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_apb] -to $apb_to_core_sync
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_apb_sync
set_max_delay 889 -ignore_clock_latency -from $held_set -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from $snapshot -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to $apb_to_core_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_to_apb_sync
set_false_path -hold -from $held_set -to [get_clocks clk_core]
set_false_path -hold -from $snapshot -to [get_clocks clk_apb]
