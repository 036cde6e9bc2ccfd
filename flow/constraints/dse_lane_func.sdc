# Lane constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan held off
# Functional mode holds scan_enable at 0. The implementation flow sets
# DSE_IMPLEMENTATION so that it also repairs hold on the shift paths.
if {![info exists ::env(DSE_IMPLEMENTATION)]} {
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # The enable reaches every scan flop, and only shift mode, at 10 ns, times
  # its setup, so the flow drops that check here.
  set_false_path -setup -from [get_ports scan_enable]
  # One buffer's 96 loads read 323.8 ps of slew at FF against the 320 ps
  # limit once routed (run 12), where the global route's estimate had them
  # under the flow's 256 ps. The flow repairs data nets to 260 ps less its
  # margin.
  set_max_transition 260 [current_design]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its arcs get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
# The views are written with transitions alone, because write_timing_model
# would count a clock driving cell into every arc.
if {[info exists ::env(DSE_WRITE_VIEWS)]} {
  set_input_transition 30 [get_ports clk_core]
  set_input_transition 40 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the top floorplan
# The budget document derives each figure from the distance between the
# pins and the top register across the boundary.
set core [at_mean_arrival clk_core]

# Station buses
set bus_inputs [get_ports {wr_* emit_* cfg_* match_ready scan_in*}]
set_input_delay {*}$core -max 237 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 215 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Reset and scan enable
# Both are global nets of the top. The reset budget counts from the reset
# synchronizer at the corner of the L to the farthest partition pin, and
# scan enable takes the same.
set_input_delay {*}$core -max 305 [get_ports {rst_core_n scan_enable}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n scan_enable}]
