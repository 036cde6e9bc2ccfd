# Rebuild partition constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan on
# Shift mode holds scan_enable at 1, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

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

# Budgets
# In shift the neighbouring chain segment drives scan_in and takes scan_out.
# 4.0 ns each way leaves 2.0 ns of the 10 ns cycle for the top's wire.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
