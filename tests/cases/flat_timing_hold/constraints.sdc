# Flat timing self-test constraints

create_clock -name clk_core -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports q]
