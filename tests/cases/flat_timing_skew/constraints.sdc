# Port register skew self-test constraints

create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Input delay past the late input register's clock, to keep hold met
set_input_delay -clock clk_core 300 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports q]
set_input_delay -clock clk_apb 300 [get_ports apb_d]
set_output_delay -clock clk_apb 0 [get_ports apb_q]
set_input_delay -clock clk_core 300 [get_ports rst_n]
