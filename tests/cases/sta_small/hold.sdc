create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 200 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 2 [all_outputs]
set_input_delay 100 -clock clk [get_ports prs_valid]
set_output_delay 100 -clock clk [get_ports tmd_valid]
