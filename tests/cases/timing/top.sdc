create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 300 [get_ports d]
set_input_delay -clock clk -min 200 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
